Seventh pass: one uninterrupted make signoff from a clean checkout
=================================================================

The sixth pass reached SIGNOFF PASS, but its ``make signoff`` was stopped and started again after the clock tree, so no single run of one commit had built and signed off the block. This pass is that run. Nothing in the flow changed. It builds commit 9cb2b49, whose stage inputs are those of the sixth pass's last commit (7683a35), and the commits after it change only documents, pictures and run records.

How the run was made
--------------------

A fresh clone of commit 9cb2b49 beside the locked limits, its build folder a link to an empty folder, and one command, started at 05:28 and not stopped:

.. code-block:: text

   make signoff THREADS=8

No other flow run shared the machine (15 cores, 48 GB). In its first 45 minutes our own checks ran beside it on the sixth pass's kept block, and an idle-ratio build among them, whose compiler took 17 GB, was stopped when the router's memory grew.

Stage times, eight threads:

.. code-block:: text

   synthesis          1 min 41 s (Yosys)
   floorplan          1 min 1 s
   placement          5 min 30 s     (global placement 3 min 39 s)
   clock tree         4 min 38 s
   global route      13 min 41 s     no overflow
   detailed route     4 h 47 min 38 s   8 passes to no violation, 28.6 GB at peak
   ECO stage          9 min          no new cells
   final              4 min
   sign-off run      13 min (its slowest check, mutants, ended at 781 s)

Violations after each pass of the detailed router were 26,316, 4,075, 2,773, 237, 20, 1, 1 and 0 (sixth pass: 26,270, 4,346, 2,758, 129, 26, 3, 3 and 0). The first three passes took 60, 89 and 62 minutes.

The same global route, not the same detailed route
--------------------------------------------------

Synthesis gave the same netlist as the sixth pass (same checksum of ``1_2_yosys.v``), and the logs of placement, clock tree and global route match the sixth pass's line for line apart from times and paths. The detailed router's track assignment did not. From the same guides (the same counts on every layer) its second step gave 33,895 vertical and 64,046 horizontal wires, against 33,936 and 63,818 in the sixth pass, and the passes went on from there. At a fixed thread count the router is not repeatable here, so this block is not the sixth pass's block, and its figures below differ from the sixth pass's by a few picoseconds.

ECO
---

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 22.4 ps, hold 3.4 ps
   [INFO FLW-0995] Latest port register patch_wdata[195]$_DFF_P_/CLK at +56.6 ps from the mean
   [INFO FLW-0997] 59 clock cells swapped to SLVT, latest port register patch_wdata[209]$_DFF_P_/CLK at +30.0 ps
   [INFO FLW-0976] After the clock swaps: setup 29.8 ps, hold 4.7 ps
   [INFO FLW-0985] 1 cells swapped to RVT for hold, worst hold slack 5.1 ps
   [INFO FLW-0983] Hold 1.4 ps in shift at FF on u_clock_island.u_reset_sync.first_stage$_DFF_P_/D
   [WARNING FLW-0989] 0 clock pins over the slew figure and 1 test-mode hold endpoints left without new cells (ECO_NEW_CELLS = 0)

Sign-off
--------

``signoff run signoff/jihlava_psr.toml --record``, the first step of the ``make signoff``, with an empty pending list and the locked limits beside the clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the sixth and seventh passes
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - Setup, func and mbist at SS
     - +31.0 ps
     - +29.8 ps
   * - Hold at worst (``rst_core_n`` in shift at FF)
     - +1.8 ps
     - +1.3 ps
   * - Hold in func at SS, TT and FF
     - +10.5, +16.0, +6.6 ps
     - +5.1, +13.1, +5.2 ps
   * - Hold in mbist at FF
     - +9.3 ps
     - +8.9 ps
   * - Port registers from the mean at SS (limit 50)
     - 45.9 ps
     - 45.5 ps
   * - Register clock-pin slew at TT (limit 60)
     - 50.6 ps
     - 49.6 ps
   * - Static drop at peak, VDD and VSS
     - 1.54%, 1.94%
     - 1.54%, 1.94%
   * - Power at peak, TT
     - 77.91 mW
     - 77.90 mW

The func hold at SS and TT moved to ``bist_request_sync`` into ``bist_request_seen`` (+5.1 ps at SS). ``runs/worst-paths.rst`` holds the worst setup and hold path of each mode.

Our own checks in the same ``make signoff``
-------------------------------------------

.. code-block:: text

   FLOORPLAN CHECK PASSED        utilization 53.0%
   CELL MIX PASS                 SLVT 3,839 cells (6.0%), 402.4 um2 (4.1%)
   CLOCK TREE CHECK PASSED       SS: insertion mean 396.4 ps, port registers +30.5 ps at most
                                 TT: clock-pin slew at most 49.6 ps, 0 of 11,379 over 60 ps
   VIEWS CHECK PASS              models within 8.6 ps (functional) and 13.7 ps (scan) of the block
   PEAK POWER PASS               traffic 77.90 mW, BIST 74.55 mW; the peak marks stand on traffic
   SCAN SHIFT PASS               32 chains, 0 mismatches
   FOURSTATE PASS
   COPY LIMIT PASS
   IDLE RATIO PASS               idle 0.340 mW against sustained 18.916 mW in cells (1.8%)

The peak-power target (``make power-peak``) fails on the BIST part's drop, so the ``make signoff`` ended with exit status 2 after 7 h 0 min, as it must:

.. code-block:: text

   part      window (ns)          total (mW)  cells  clock tree  macros  VDD drop  VSS drop
   traffic    6217.5 to  9400.5       77.90  17.23        9.14   60.68     1.54%     1.94%
   bist      10189.0 to 12724.0       74.55  13.87        7.42   60.67     2.38%     2.87%
           fail drop/VSS: 2.8737 % (at most 2.4), 20.1 mV at place8587 (54.864, 127.44)

What stays open
---------------

- The BIST part's static drop in our own peak check, 2.87% on VSS against 2.4% at peak (power note, Static IR drop). Its fix needs a new floorplan or a synthesis change and a whole new route.
- Hold keeps 1.3 ps at worst (shift at FF), not the 15 ps asked for; about 250 endpoints in each mode have less than 15 ps at FF.
- The detailed router does not repeat at a fixed thread count, so a rebuild of this commit gives a block that differs in detail from this record's.
