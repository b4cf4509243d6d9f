Speed grade 1100: the first grade blocks
========================================

Four runs took the speed grade 1100 from the gap on release 1.3's block (run record "Speed grade 1100:
the gap on the 1.0 GHz block") to a routed block at SIGNOFF PASS under the grade's configuration
(``signoff/jihlava_psr_1100.toml``, which includes the grade's locked limits). Each ran ``make
grade-final THREADS=8`` (detailed route on 14 threads) in an empty build folder or, for ``g3``, on a
copy of ``g2``'s, and ``g4`` built the committed grade again from an empty build folder in a fresh
clone; and each lever was judged at the tree step and the global route from the failing
endpoints by group (``scripts/timing_groups.tcl``, SS, the flow's estimates with clock wires on M5 as
the tree step sets them) and the flow's own repair reports. Release 1.3's block was not built in these
runs; the drop-in comparison used run ``rel14``'s views of release 1.4.

g1: the grade's own flow and nothing else (commit 66df7ed, sources as later committed there)
-------------------------------------------------------------------------------------------

Release 1.3's hooks and settings with the grade's SDC and release 1.4's RTL (the ``ERROR_COUNT``
patch applied before synthesis).

- Placement, ideal clocks: 20 failing endpoints, worst -68.2 ps on the clock island's
  ``gate_enable`` flop to ``edit_ready``: a scan flop (``SDFHx1``) drove 16.9 fF at a 168 ps slew before
  any timing repair. The edit stream's ``edit_valid`` to ``balance[1]`` read +14.0 ps there.
- Tree step: the flow's repair ended at +5.1 ps (21 endpoints under its 30 ps margin); no failing
  endpoint on the estimates, worst +4.6 ps (``m_axis_tready`` to a local gate's enable); the parser's
  reads of the schema table (``u_mem10``) +10.5 ps, against +108.2 ps on the paths into it.
- Global route: no overflow; the flow's repair read -9.1 ps at its end; on the estimates no failing
  endpoint, worst +7.0 ps, again the reads of ``u_mem10`` (+104.8 ps into it).
- Not routed further. The reading: the grade's own flow at 0.909 ns does most of the work that the gap
  asked for, the port paths among it, since the 1.0 GHz block had been repaired to 30 ps at 1.0 GHz
  only; what was left sat on the schema table's clock and in the port window.

While judging ``g1``, the global-route mode of ``scripts/clock_tree.tcl`` and of the new
``scripts/timing_groups.tcl`` was found to read the guide file, from which OpenROAD estimates nothing
(GRT-0008): every global-route figure of those scripts, ``make tree-judge STAGE=grt`` in earlier
releases among them, came from partly unannotated nets. Both now take the routes that the global
route's database holds, and fail where a net stays partly unannotated.

g2: the schema table's clock and the port leaves (commit c630b20)
------------------------------------------------------------------

- ``u_mem10``'s clock buffer a ``BUFx12`` (``grade1100/flow/cts_pre_grade.tcl``); port leaves more
  than 15 ps early delayed (``grade1100/flow/port_clocks.tcl``, 25 ps in release 1.3's step).
- Tree step: 2 leaves delayed, farthest port leaf 32.3 ps from the mean (estimate); the flow's repair
  +27.7 ps. Global route: no overflow, the flow's repair +24.5 ps; on the estimates 3 failing
  endpoints, worst -0.4 ps, clock-gate enables behind ``u_matcher.head_kind[0]``.
- Detailed route: 0 violations after 18 min 32 s (14,767 after the first pass), 27.7 GB.
- ECO stage: extracted setup -7.1 ps and hold +8.3 ps; 60 clock cells to SLVT took the latest port
  register from +62.8 to +44.4 ps; the earliest, ``u_emit.u_merger.chunk1_valid`` at -43.2 ps, had no
  private clock cell; after the swaps setup +11.0 ps, hold +14.2 ps.
- Sign-off: 28 checks passed; the record check failed, since ``runs/signoff.csv`` had no row for the
  grade. Setup +11.0 ps, hold +14.2 ps at FF (under the 15 ps margin, on ``u_mem05.u_ram/addr_in[0]``
  from ``u_mem00.test_address[0]``, an RVT register through an RVT gate), the port window 43.16 ps at
  SS (limit 45.45), 85.2 mW, drop 1.68% VDD and 2.13% VSS.

g3: two more ECO steps on g2's detailed route (commit 8d0967a)
---------------------------------------------------------------

- Shared clock cells within three levels of the earliest port register to RVT
  (``grade1100/flow/eco_clock.tcl``): ``clkbuf_4_11__f_clk_regs``, ``clkbuf_1_1__f__48691__local_1`` and
  ``clkbuf_3_5_0_clk_regs``, the earliest from -43.2 to -28.9 ps, the latest kept at +44.3 ps (late
  arrival at SS).
- SRAM clock pins taken as capture clock pins in the hold step (``grade1100/flow/eco_hold.tcl``):
  ``u_mem05.u_ram_clock_buffer`` to SLVT, its address from 14.2 to 18.1 ps, worst hold 15.0 ps; no
  shift or mbist endpoint under the margin at FF or TT.
- Sign-off, ``--record``: **SIGNOFF PASS, 28 checks**. Under the release bars (``--release``, with the row that ``--record`` wrote): **SIGNOFF PASS, 29 checks**, the record check among them.

.. list-table:: Sign-off of the grade, run g3
   :header-rows: 1

   * - Figure
     - Speed grade 1100 (g3)
     - Limit
     - Release 1.4's block (rel14)
   * - Setup, func and mbist at SS
     - +11.1 ps
     - 0
     - +32.5 ps (at 1.0 GHz)
   * - Hold at FF, func, shift and mbist
     - +15.0 ps
     - 15 ps margin (project)
     - +15.0 ps
   * - Port registers from the mean arrival, SS / TT / FF
     - 28.9 / 22.0 / 19.2 ps
     - 45.45 ps
     - 45.7 ps at SS (limit 50)
   * - Register clock-pin slew at TT
     - 34.5 ps
     - 60 ps
     - 28.6 ps
   * - Mean ``clk_core`` insertion at SS
     - 413 ps
     - -
     - 424 ps
   * - Power at peak (traffic, TT)
     - 85.2 mW
     - -
     - 78.30 mW
   * - Static drop at peak, VDD / VSS
     - 1.68% / 2.13%
     - 2.4%
     - 1.56% / 1.98%
   * - Cells (sign-off count, buffers and ties aside); placed standard cells
     - 47,935; 64,791
     - -
     - -
   * - Utilization at detailed placement, without / with the 900 spares
     - 53.1% / 53.44%
     - -
     - 53.0% / 53.33%
   * - SLVT share (cells)
     - 6.6%
     - 35%
     - 5.7%
   * - Message interval
     - 345 cycles
     - 400
     - 345 cycles

Our own checks on ``g3`` (one ``make -k`` of the grade's check targets): floorplan, cell mix, the spare
check with the grade's plan and its two bad inputs, the clock tree at SS, TT and FF (port window 45.45
ps; SRAM clock-pin slew 20.5 to 43.9 ps at TT), the views and their read-back, grid tracks, the peak
power parts, scan shift, the saturation bench on the grade's RTL and both netlists, four-state, copy
limit, and the base-inputs check with its three bad inputs. The drop-in check ran by hand on ``g2``'s
views against ``rel14``'s: 821 pins and 76 M8 and M9 straps the same; the moved pin was caught. Leakage
at SS from the spare check's report: 851 uW on ``g3``'s block against 820 uW on release 1.4's
(``rel14``).

The idle ratio of ``g3`` at 0.909 ns (``make grade-idle-ratio``, the bench's idle and sustained runs in
the idle-ratio model): 0.340 mW idle against 20.722 mW at full load, 1.6% (limit 15%). A second run at
0.910 ns, to see whether sign-off's rounding of the period put the two simulators' peak marks apart,
read 1.7% and left the marks apart (2,928.4 ns of traffic against sign-off's 2,896.5 and the model's
2,864.8 at 0.909 ns), so the period is not the cause; the grade's notes take the two windows within
50 ns of start and 60 ns of length (``scripts/power_notes.py --window-tolerance``) and name both.

g4: the committed grade from an empty build folder (commit a813795)
-------------------------------------------------------------------

A fresh clone of commit a813795 with an empty build folder ran ``make grade-final THREADS=8`` and then
``make -j3 grade-signoff THREADS=8`` (the grade's sign-off with ``--record``, every one of the grade's
own checks, and the idle ratio), from 03:21 to 04:52 UTC: the flow to GDS took 50 min, the detailed
route 18 min 42 s (14,704 violations after the first pass, 0 at the end, 28.2 GB). The tree step and
the global route read as ``g2``'s, the same figures to the picosecond; the detailed route differed. The
ECO stage: extracted setup -3.9 ps; 60 late-side and three shared early-side clock swaps (earliest port
register from -42.8 to -28.3 ps); two SRAM clock buffers to SLVT for hold (``u_mem05`` and ``u_mem04``),
worst hold 15.0 ps.

- Sign-off, ``--record``: **SIGNOFF PASS, 28 checks**; ``--release``: **SIGNOFF PASS, 29 checks**.
- Setup +12.9 ps in func and mbist at SS; hold +15.0 ps at FF in every mode; port window 28.3 ps at SS;
  register clock-pin slew 34.5 ps at TT; drop 1.67% VDD and 2.13% VSS; 85.2 mW at peak.
- Our own checks, every one passed: floorplan (53.1% and 53.44%, 32 chains of 354 to 355 flops), cell
  mix (6.5% SLVT), spares and their two bad inputs, clock tree at SS, TT and FF (port registers within
  28.3, 21.8 and 19.1 ps; SRAM clock-pin slew 20.5 to 43.9 ps at TT), views and their read-back, grid
  tracks, peak power (traffic the larger part), scan shift, saturation on the grade's RTL and both
  netlists, four-state, copy limit, base inputs and their three bad inputs, and the idle ratio at
  0.909 ns, 1.6% (0.340 mW against 20.726 mW).
- Not run on ``g4``: the drop-in check, which needs release 1.4's views of the same build, and the
  grade's notes and package, which come from ``g3``.

Not run here: release 1.3's block and release 1.4 from the same commit, ``make signoff`` as one build,
the grade's package. Those belong to release 1.5's build.
