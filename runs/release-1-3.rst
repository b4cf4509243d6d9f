Release 1.3: spare cells
========================

Release 1.2 carried no spare cells, so no functional fix after tape-out could have been made in metal alone. Release 1.3 adds 45 groups of 20 spare cells, 900 cells in all, which the flow inserts after global placement (plan, Spare cells). The RTL, the outline and the die-area goal are those of release 1.2. Every other stage runs as before, except three changes to the ECO stage that the first routed block with spares called for, below.

.. list-table:: Runs of the release
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Outcome
   * - ``s19``
     - spares in the flow (commit 39b2291), in a build folder kept from ``s18``, whose synthesis and floorplan inputs were unchanged and stayed
     - GDS, sign-off and every one of our own checks
     - SIGNOFF FAIL on one item: port registers 50.3 ps from the mean at SS (limit 50); hold 14.5 ps at FF, under the 15 ps margin; every one of our own checks passes, the spare check among them
   * - ``s19e``
     - the ECO stage changed, run again on ``s19``'s detailed route
     - ECO stage
     - hold 15.0 ps in func, none under the margin in shift or mbist; port registers as below
   * - ``rel13``
     - commit f6fb7b2 in a fresh clone with an empty build folder, ``make signoff THREADS=8`` in one piece
     - GDS, sign-off, views and every one of our own checks
     - 107 min 20 s, exit 0; SIGNOFF PASS with 28 checks, and 29 under the release bars; every one of our own checks passes, the spare check and its two bad inputs among them

Two tries of ``s19`` stopped early. The insertion step stopped at global placement on its first run, because the flow sources a hook inside a procedure and the step's procedures read the step's variables as globals. The second stopped at the tree step with ``ODB-0362``: after reordering the scan chains, ``flow/scan_reorder.tcl`` removes every buffer whose output has no load, and found the spare ``BUFx2`` of group ``g22``, which is ``dont_touch``. Spare buffers are now left.

The placement with spares
-------------------------

The insertion step placed the 45 groups as planned: 20 on the 28 um lattice, 20 filled in where a row lay more than 30 um from every group (in the channels between macros and along the core's edges) and one beside the registers of each control unit. Global placement ran before them and was the same as ``s18``'s to the last digit (HPWL 328,026,182 at its last iteration); detailed placement then moved the design's cells round the fixed spares, and its HPWL rose from 367,613 to 367,954 um (0.1%).

.. list-table:: Detailed placement (run ``s19``)
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells
     - 900 in 45 groups, 101.0 um2, all fixed where the step put them
   * - Utilization (cells, taps and macros over the core)
     - 53.0% without the spares, 53.33% with them
   * - Farthest placed register from a complete group's centre
     - 28.2 um (``u_edit_path.edit_ancestor_codes[210]``), against the plan's 30 um
   * - Scan chains
     - 32 of 354 to 355 flops (0.3% apart); no spare on a chain

The tree step, judged
---------------------

The tree was built again on the new placement, and ``make tree-judge STAGE=cts`` compares it with ``s18``'s, on placement estimates:

.. list-table:: The tree step, placement estimates
   :header-rows: 1

   * - Figure
     - ``s18`` (release 1.2's tree)
     - ``s19``
   * - Mean insertion at SS, skew min to max (5% to 95%)
     - 441.2 ps, 86.9 ps (40.2)
     - 441.8 ps, 88.6 ps (52.5)
   * - Port registers over 50 ps from the mean at SS (stream ports, late arrival)
     - 1, the root gate's enable flop at +57.8 ps
     - 161, ``m_axis_tuser[4]`` at +72.8 ps
   * - SRAM clock-pin slew at TT
     - 43.1 to 46.8 ps
     - 43.0 to 47.4 ps
   * - SRAM clock arrival from the mean at SS
     - -20.4 to +27.3 ps
     - -21.0 to +16.6 ps
   * - Setup at SS: worst, into SRAMs, out of SRAMs
     - 31.5, 77.6, 37.2 ps
     - 29.9, 53.2, 31.9 ps
   * - Hold at FF: worst, into SRAMs, out of SRAMs
     - 14.4, 15.2, 179.5 ps
     - 14.5, 15.1, 151.6 ps

The builder's clusters follow the placement, so a few hundred moved cells give another tree. The branch that serves ``m_axis_tuser[4]`` (placed at 73.6, 67.4 um) now leaves ``clkbuf_4_9__f_clk_regs`` at 118.4, 56.8 um, 47.7 um away, where ``s18``'s left it at 110.1, 65.7 um, 32.1 um away, and the leaves behind it arrive late. No spare group stands on that branch. The SRAMs keep their slew and arrive no later than before.

The global route, judged
------------------------

.. list-table:: The global route, estimates from the saved guides
   :header-rows: 1

   * - Figure
     - ``s18``
     - ``s19``
   * - Setup at SS: worst, into SRAMs, out of SRAMs
     - 54.8, 218.7, 137.8 ps
     - 85.3, 151.3, 147.0 ps
   * - SRAM clock-pin slew at TT
     - 39.3 to 46.7 ps
     - 39.3 to 46.0 ps
   * - SRAM clock arrival from the mean at SS
     - -50.6 to +16.7 ps
     - -49.7 to +25.8 ps
   * - Route-stage repair: setup and hold endpoints, hold buffers
     - 93, 284, 287
     - 192, 190, 195
   * - Overflow, wire length
     - none, 621,728 um
     - none, 622,502 um
   * - Routing resource used on M2, M3, M4 (M5 to M7)
     - 41.1%, 36.2%, 35.1% (15.7%, 25.9%, 3.0%)
     - 41.2%, 36.6%, 35.2% (15.5%, 25.8%, 2.9%)

These estimates read the clock leaves nearly without wire, so they compare the two trees and judge no limit (run record "Release 1.2: SRAM clock pins as sinks of the tree"). With no overflow and setup ahead of ``s18``'s, ``s19`` went on to the detailed route: 15,037 markers after the first pass, 0 at the end, in 22 min 30 s at 14 threads, peak 28.6 GB.

The routed block of s19
-----------------------

Sign-off on ``s19`` passed 27 checks and failed ``clocks`` on one item in two modes:

.. code-block:: text

   FAIL  clocks       31 of 33 items passed, 750 s
           fail port_skew/func/SS/clk_core: 0.050292 ns (at most 0.05), u_edit_path.g_table[1].u_table.field_number[202]$_DFF_P_/CLK at 0.4726, mean 0.4223; 1 of 749 port registers over

The register is the head of scan chain 2, fed from ``scan_in[2]``. The reorder puts each chain's latest flop first, so every chain head is late by design, and sign-off counts every register on a port's paths, the scan ports' included. The ECO's late side took only the registers of the stream ports (775 with the early side's rule, of which the latest, ``m_axis_tdata[24]``, ended at +40.6 ps after 60 swaps), and our own clock-tree check counted the same stream registers, 719 of them, so both missed it. Setup was +26.7 ps in func and mbist at SS, and hold +14.5 ps at FF:

.. code-block:: text

   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by tck)
   Endpoint: register_wdata[6]$_DFF_P_
             (rising edge-triggered flip-flop clocked by hclk)
        1    5.4   31.0   32.6 20125.5 v scan_lockup_0/Q (DLLx1_ASAP7_75t_L)
                   33.4    4.4 20129.8 v register_wdata[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 14.5   slack (MET)

The ECO's data swaps skip latches, and its clock-side swaps stopped at this endpoint, the worst, so the next one, ``u_emit.u_merger.enc_bytes[24]`` at 14.6 ps, was never tried. Every one of our own checks passed on ``s19``: floorplan, cell mix, the spare check (every register within 28.2 um of a complete group, places as inserted) and its two bad inputs, the clock tree, views, peak power, scan shift, four-state, copy limit and idle ratio (1.7%).

The ECO stage, changed
----------------------

- The lockup latches are swapped like data cells for hold: each drives one scan input, with nanoseconds of setup slack.
- An endpoint that no clock-side swap mends is left, and the next one is tried.
- The late side of the port registers takes sign-off's set, every register on a data input's paths or an output's, 749 on ``clk_core``, as the early side already did.

On ``s19``'s detailed route (run ``s19e``) the first two changes gave:

.. code-block:: text

   [INFO FLW-0985] 361 cells swapped to RVT for hold, worst hold slack 14.6 ps
   [INFO FLW-0968] clkbuf_1_0__f__48571__local_7 to SLVT for hold at u_emit.u_merger.enc_bytes[24]$_DFF_P_/D: 14.6 to 15.6 ps, worst setup 26.7 ps, worst hold 15.0 ps
   [INFO FLW-0966] 0 endpoints under the hold margin in mbist at FF

The third took two tries. Counted midway between early and late arrival from the ECO session's properties, every port register read early and nothing was swapped, because with both corners loaded the early arrival is the fast corner's. The late side therefore ranks by the late arrival at SS, which on the chain head read +79.6 ps where sign-off read +50.3 ps, and stops at the port target of 30 ps or after 60 swaps. On ``s19``'s detailed route the late side swapped 60 clock cells and took the latest from +79.6 to +52.0 ps by the late arrival. Sign-off's timing checks on that block (``signoff run ... --only clocks,slack``) then passed: port registers 45.8 ps at SS, the early side binding (``idx0_wdata[33]``, with no private clock cell left to slow), setup +33.1 ps and hold +15.0 ps. Commit 7019d03, between these tries, added the scan ports' registers to the stream ports' set and stopped in the ECO at its own check that the early side's set is not smaller (``FLW-0942``), so no block was built from it.

Our own clock-tree check now takes sign-off's set of port registers too, midway between early and late arrival. On ``s19``'s routed block it reads 749 port registers and the chain head at +50.3 ps at SS, and fails, as sign-off did.

The release build
-----------------

Three earlier starts under the same name were stopped before their ECO stage, when the tests above on ``s19``'s route showed their ECO wanting: from commit 8ac0429 (the hold changes alone) at the global route, and from 7019d03 and 5a142ac within their first ten minutes. Each start cloned afresh and emptied the build folder. Commit f6fb7b2 was then built in a fresh clone with an empty build folder by one ``make signoff THREADS=8`` (run ``rel13``), not stopped. Its tree and global route were ``s19``'s to the last figure (the same 1,063 gate copies, 192 setup and 190 hold endpoints in the route stage's repair, 622,502 um of wire), and its detailed route differed: 14,768 markers after the first pass, 0 at the end, in 20 min 32 s at 14 threads, peak 28.4 GB. The ECO stage:

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 27.1 ps, hold 6.9 ps
   [INFO FLW-0995] Latest port register u_edit_path.g_table[1].u_table.field_number[202]$_DFF_P_/CLK at +79.7 ps from the mean
   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register u_edit_path.u_capture.word_last$_DFF_P_/CLK at +51.9 ps
   [INFO FLW-0943] Earliest of 749 port registers idx0_wdata[33]$_DFF_P_/CLK at -46.3 ps from the mean
   [INFO FLW-0976] After the clock swaps: setup 30.3 ps, hold 6.9 ps
   [INFO FLW-0985] 341 cells swapped to RVT for hold, worst hold slack 15.0 ps

.. code-block:: text

   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks: port_skew/func/SS/clk_core 0.046276 ns (at most 0.05), idx0_wdata[33]$_DFF_P_/CLK at 0.3774, mean 0.4237; 0 of 749 port registers over
   ir: drop/VSS 1.9826 % (at most 2.4), 13.9 mV at clkbuf_leaf_181_clk (140.886, 10.26)

Every one of our own checks passed in the same ``make signoff``: the floorplan check (53.0% without the spares, 53.33% with them), cell mix (5.7% SLVT), the spare check (every register within 28.2 um of a complete group, every spare where the insertion put it) and its two bad inputs, the clock tree (port registers -46.3 ps at SS over sign-off's 749, SRAM clock-pin slew 42.4 to 47.2 ps at TT), views (9.0 ps and 13.5 ps at SS), peak power (traffic 78.31 mW, BIST 71.29 mW with 1.50% and 1.91% of drop), scan shift (every bit of the 32 chains; 91 flops off the chains, the 45 spare flops and the 46 of release 1.2), four-state, copy limit and idle ratio (1.7%). ``make release`` on the same build gave SIGNOFF PASS with 29 checks, the record check among them. The whole ``make signoff`` took 107 min 20 s, 55 min of it to GDS.

``make notes RUN=rel13 BUILT=f6fb7b2`` wrote the notes' tables, the drop map and the spare map from that build, and they were committed as 318b85c, which changes no stage input. ``make package RUN=rel13 BUILT=f6fb7b2`` at that commit collected 39 files (``runs/release-1.3.manifest``); ``make check-package`` passed on them, and ``make package-fault`` was caught.

What the spares cost
--------------------

The spares lie on no timing path, so what they cost comes through the placement. They shifted the detailed placement by 0.1% of wire length, and the tree rebuilt on it came out differently, with the scan chains' heads late. Once the ECO counted those, every limit held again; against release 1.2, setup gained and hold at TT and SS and the port registers' margin shrank.

.. list-table:: Release 1.2 against release 1.3, sign-off and our own checks
   :header-rows: 1

   * - Figure
     - ``rel12``
     - ``rel13``
   * - Utilization after detailed placement
     - 53.0%
     - 53.0% without the spares, 53.33% with them
   * - Standard cells of the routed block, taps aside; cell area
     - 64,036; 9,785 um2
     - 64,206 without the spares, 65,106 with them; 9,907.7 um2 with them
   * - Setup at SS (func and mbist)
     - +15.4 ps
     - +30.3 ps
   * - Hold at FF, TT, SS (worst of the modes)
     - +15.0, +23.9, +32.6 ps
     - +15.0, +17.6, +17.9 ps
   * - Port registers from the mean at SS, TT
     - 44.0, 31.7 ps
     - 46.3, 32.0 ps
   * - Register clock-pin slew at TT
     - 34.3 ps
     - 28.4 ps
   * - SRAM clock-pin slew at TT
     - 42.6 to 50.9 ps
     - 42.4 to 47.2 ps
   * - Static IR drop at peak, VDD and VSS
     - 1.55%, 2.08%
     - 1.56%, 1.98%
   * - Power at peak (traffic, TT)
     - 78.21 mW
     - 78.31 mW
   * - Leakage of the spares at TT and SS
     - -
     - 0.19 uW and 1.97 uW, 0.2% of the standard cells'

Setup is 14.9 ps better, on paths that the tree and the ECO's port swaps moved; the detailed router alone spreads it by about 4 ps (run record "Release 1.2: SRAM clock pins as sinks of the tree"). Hold at TT and SS is lower, though over the margin at every corner. The power rises by 0.10 mW, the spares' leakage being a thousandth of that.

Not checked
-----------

- The spares are not used here. No ECO has yet taken its cells from them, so the group's content is judged by the plan's reasoning, not by a real change.
- The spare check measures the reach to a group's centre. It does not check that the wires of a real change would route in the space around a group.
- The scan coverage lost by a spare flop used in an ECO is not measured.
- rel13 ran beside a CI run and one sign-off check of ``s19e`` in its first hour, so its stage times are not those of a quiet machine.
