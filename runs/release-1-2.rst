Release 1.2: SRAM clock pins as sinks of the tree
=================================================

Release 1.1 clocked its 11 SRAMs from spurs that the tree builder never saw. The flow took every SRAM clock pin off the core net before the tree was built and, once it was built, hung each pin on the nearest leaf net that drove registers, with a ``BUFx12`` of its own for the four far ``fakeram_256x128``. On the release 1.1 block (run ``rel11``) the SRAM clock pins read 50.1 to 78.8 ps of slew at TT, where every register clock pin is held to 60 ps, and arrived 15.7 to 45.8 ps after the registers' mean. The clock-reach step then buffered two registers that shared a leaf with ``u_mem04``. Release 1.2 makes every SRAM clock pin a sink of the tree from the tree step on.

.. list-table:: Runs of the release
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Outcome
   * - ``rel11`` (judged again)
     - release 1.1's tree step, global route and routed block, judged with the clock-tree check that now reports the SRAM clock pins
     - judgement only
     - SRAM clock-pin slew 43.4 to 79.0 ps at TT at the tree step, 50.1 to 78.8 ps routed; the check fails at TT on the routed block
   * - ``s18a`` (probe)
     - the SRAM clock pins left on the core net through the tree step, nothing else changed
     - clock tree
     - the builder files the pins with the clock gates; SRAM clock-pin slew up to 120.1 ps at TT
   * - ``s18``
     - a ``BUFx4`` beside each SRAM clock pin before the tree; the SRAM rule of the clock-reach step removed
     - GDS, sign-off's timing checks
     - SRAM clock-pin slew 42.6 to 51.1 ps at TT on the routed block; hold at FF 11.9 ps, under the 15 ps margin, on one scan input
   * - ``s18``, second ECO
     - the ECO's clock-side hold swaps
     - GDS, sign-off, our own checks except idle ratio
     - SIGNOFF PASS, 28 checks; hold +15.0 ps at FF, setup +19.5 ps
   * - ``rel12``
     - commit 8309e2c in a fresh clone with an empty build folder, ``make signoff THREADS=8`` in one piece
     - GDS, sign-off, views and every one of our own checks
     - 136 min 18 s, exit 0; SIGNOFF PASS with 28 checks, and 29 under the release bars; every one of our own checks passes; SRAM clock-pin slew 42.6 to 50.9 ps at TT

Why the builder did not see them
--------------------------------

The flow itself took the pins away: ``flow/cts_pre.tcl`` disconnected every block's clock pin before ``clock_tree_synthesis``, on the reason that the builder would put the SRAMs on a macro tree of their own, clocked about 150 ps ahead of the registers. That figure had never been measured on this block. The fakeram Liberty views mark the pin as a clock but give it no ``min_clock_tree_path`` or ``max_clock_tree_path``, so the builder counts no insertion delay inside an SRAM. The LEF gives the pin ``USE SIGNAL``; the builder took the pins as sinks all the same (below).

To see what the builder does with the pins, the probe ``s18a`` left them on the core net. The builder filed them with the clock gates among the sinks of the core net's macro tree, and forked the ungated registers onto a net of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 1266 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1642 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

Release 1.1's tree had 1,255 sinks for macros, its local clock gates alone. On the macro tree an SRAM pin shares a leaf net with up to three gates spread over as much as 168 um, and is clocked at the depth of the gates' inputs, not of the registers behind the gates. The probe's tree, judged on placement estimates:

.. code-block:: text

   SRAM clock-pin slew: 25.2 to 120.1 ps, 3 of 11 pins over 60 ps          (TT)
   SRAM clock arrival: -39.4 to +12.2 ps from the mean                      (TT)
   SRAM clock pin u_mem01.u_ram/clk: slew 120.1 ps, arrival 291.2 ps, -39.4 from the mean, -43.2 from its 303 partner registers (mean 334.4)

So the pins on the net as they are do not meet the register pins' limit. In ``s18`` each SRAM clock pin gets a ``BUFx4`` of its own before the tree is built, placed beside the pin outside the SRAM's halo, on the pin edge (west for R0, east for MY). The builder takes the buffer's input as it takes a clock gate's: the core net's macro tree again has 1,266 sinks, the 1,255 gates and the 11 buffers. Each buffer drives its SRAM's 25 fF pin over a few microns, as a local gate drives its registers, so the SRAM is clocked at the depth of the gated registers and its edge is the buffer's. ``flow/sram_clocks.tcl``, which hung the pins on the register tree after it was built, is gone.

The tree step, judged
---------------------

``make tree-judge STAGE=cts`` runs the clock-tree check on the tree step's database with placement estimates (the platform's layer values, clock wires on M5 as the tree step sets them), one corner a session. The partners of an SRAM are the registers that its inputs come from and that its outputs reach, 164 to 558 of them.

.. list-table:: The tree step, placement estimates
   :header-rows: 1

   * - Figure
     - ``rel11``
     - ``s18``
   * - Mean insertion at SS, skew min to max (5% to 95%)
     - 421.9 ps, 94.8 ps (37.4)
     - 441.2 ps, 86.9 ps (40.2)
   * - SRAM clock-pin slew at TT
     - 43.4 to 79.0 ps, 5 of 11 over 60
     - 43.1 to 46.8 ps, none over 60
   * - SRAM clock-pin slew at SS and FF
     - 55.9 to 89.8 ps; 37.7 to 74.5 ps
     - 64.6 to 68.6 ps; 31.8 to 35.3 ps
   * - SRAM clock arrival from the mean at SS (from the partners)
     - +23.6 to +75.2 ps
     - -20.4 to +27.3 ps (-28.3 to +19.4)
   * - Worst register clock-pin slew at SS, TT
     - 105.0 ps, 72.7 ps (``u_mem04.test_enable``, on an SRAM's leaf)
     - 70.1 ps, 59.5 ps (``u_clock_island.gate_enable``, 81.7 um from its leaf driver)
   * - Setup at SS: worst, into SRAMs, out of SRAMs
     - 27.7, 27.7, 30.1 ps
     - 31.5, 77.6, 37.2 ps
   * - Hold at FF: worst, into SRAMs, out of SRAMs
     - 14.4, 15.5, 218.3 ps
     - 14.4, 15.2, 179.5 ps

The SRAMs no longer hang late on register leaves, and setup into them, the worst path of release 1.1's tree, gains 50 ps. The mean insertion rises by 19 ps at SS, since the macro tree now reaches 11 more sinks at the macros' edges.

The global route, judged
------------------------

``make tree-judge STAGE=grt`` runs the same check on the global route's database, with parasitics estimated from the saved guides (``read_guides``, then ``estimate_parasitics -global_routing``). These estimates read the short clock leaves nearly without wire: the worst register clock-pin slew at SS was 25.7 ps on ``s18`` and 53.0 ps on ``rel11``, against 70.1 ps at the tree step and 42.7 and 68.8 ps routed, and hold at FF reads about -30 ps, where the flow's own repair, on the global routes in its session, worked to its 15 ps margin. They serve to compare the two trees, not to judge a limit.

.. list-table:: The global route, estimates from the saved guides
   :header-rows: 1

   * - Figure
     - ``rel11``
     - ``s18``
   * - SRAM clock-pin slew at TT
     - 17.8 to 75.0 ps, 1 of 11 over 60
     - 39.3 to 46.7 ps, none over 60
   * - SRAM clock arrival from the mean at SS
     - +11.4 to +45.5 ps
     - -50.6 to +16.7 ps
   * - Setup at SS: worst, into SRAMs, out of SRAMs
     - 69.2, 154.7, 124.7 ps
     - 54.8, 218.7, 137.8 ps
   * - Hold at FF: worst, into SRAMs, out of SRAMs
     - -29.2, -15.0, 170.7 ps
     - -30.1, -27.1, 145.3 ps

The route stage's repair found 93 setup and 284 hold endpoints to mend on ``s18``, against 153 and 333 on ``rel11``, and the global route had no overflow.

The clock-reach rules
---------------------

The clock-reach step, before the global route, had two rules. A register on a leaf that also drives an SRAM clock pin was buffered if its pin read over 70 ps at SS; that rule mended the late-joined SRAMs only, and is gone: on ``s18``'s tree no register shares a leaf with an SRAM. A register pin 40 um or more from its leaf driver with over 70 ps at SS is still buffered: the root gate's enable flop, fixed at the south centre beside the gate, sits 81.7 um from its leaf driver in the clock island, whose tree the SRAMs do not touch, and read 70.1 ps at SS on both trees. On ``s18`` that flop was the only pin buffered (``FLW-0956``: 1 register clock pin), against three on ``rel11``.

The routed block and its hold
-----------------------------

``s18``'s detailed route ended with 0 violations after its fifth pass (15,122 after its first). The ECO extracted setup +19.4 ps and hold +2.6 ps, pulled the latest port register from +53.0 to +32.3 ps, and swapped 350 cells to RVT for hold, which left one endpoint at 11.9 ps:

.. code-block:: text

   Startpoint: m_axis_tkeep[15]$_SDFFCE_PN0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_emit.u_merger.u_skid.ring_data[1][221]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
                    230.9  230.9   clock network delay (propagated)
             9.5    0.0  230.9 ^ m_axis_tkeep[15]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
      5.5   40.2   47.9  278.8 v m_axis_tkeep[15]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
            41.5    3.7  282.4 v u_emit.u_merger.u_skid.ring_data[1][221]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    262.2  262.2   clock network delay (propagated)
                            11.9   slack (MET)

An output port register, already in RVT, drives the scan input directly, from a leaf clocked 31 ps before the capture register's at FF. The ECO's swaps slow data cells only, and there was none. Sign-off's timing checks alone (``signoff run ... --only timing``: SIGNOFF PARTIAL, 8 passed) gave hold +11.9 ps at FF in every mode on that block, under the 15 ps margin that the release asks for, and setup +19.5 ps.

The ECO now gives such an endpoint the clock cells of its capture register's clock path in SLVT, nearest the register first, and keeps a swap only where the endpoint gains, setup keeps its margin, no other hold endpoint falls below the endpoint's slack before it and the earliest port register stays where it was or within the port target. Run again on the same route:

.. code-block:: text

   [INFO FLW-0985] 350 cells swapped to RVT for hold, worst hold slack 11.9 ps
   [INFO FLW-0968] clkbuf_1_1__f__48609__local_19 to SLVT for hold at u_emit.u_merger.u_skid.ring_data[1][221]$_DFF_P_/SI: 11.9 to 13.2 ps, worst setup 19.5 ps, worst hold 13.2 ps
   [INFO FLW-0968] clkbuf_0__48609__local_19 to SLVT for hold at u_emit.u_merger.u_skid.ring_data[1][221]$_DFF_P_/SI: 13.2 to 14.0 ps, worst setup 19.5 ps, worst hold 14.0 ps
   [INFO FLW-0968] _89095__local_19 to SLVT for hold at u_emit.u_merger.u_skid.ring_data[1][221]$_DFF_P_/SI: 14.0 to 15.6 ps, worst setup 19.5 ps, worst hold 15.0 ps
   [INFO FLW-0969] 3 clock cells swapped to SLVT for hold, worst hold slack 15.0 ps

``make signoff-checks`` on that block gave SIGNOFF PASS with 28 checks (setup +19.5 ps, hold +15.0 ps at FF), and our own checks passed; the idle-ratio check was not run on ``s18``.

.. list-table:: Routed blocks, our own clock-tree check on the flow's extraction
   :header-rows: 1

   * - Figure
     - ``rel11``
     - ``s18``, second ECO
   * - SRAM clock-pin slew at TT
     - 50.1 to 78.8 ps, 5 of 11 over 60
     - 42.6 to 51.1 ps, none over 60
   * - SRAM clock-pin slew at SS and FF
     - 61.0 to 88.6 ps; 43.8 to 74.3 ps
     - 63.9 to 72.8 ps; 31.3 to 39.8 ps
   * - SRAM clock arrival from the mean at SS; at FF
     - +20.8 to +49.5 ps; +13.4 to +45.9 ps
     - -41.0 to +23.1 ps; -25.9 to +8.0 ps
   * - Mean insertion at SS, skew min to max (5% to 95%)
     - 407.9 ps, 78.5 ps (38.6)
     - 421.3 ps, 79.8 ps (39.9)
   * - Worst register clock-pin slew at SS; at TT
     - 68.8 ps, 34 of 11,381 over 60; 47.0 ps
     - 42.7 ps, none over 60; 34.8 ps
   * - Farthest port register at SS
     - +40.5 ps
     - +32.4 ps
   * - Setup at SS: worst, into SRAMs, out of SRAMs
     - 25.7, 44.5, 58.0 ps
     - 19.5, 101.5, 64.6 ps
   * - Hold at FF: worst, into SRAMs, out of SRAMs
     - 15.0, 15.6, 208.9 ps
     - 15.0, 15.6, 169.3 ps

Without the SRAMs on their leaves, the register clock pins themselves lose 26 ps of slew at SS. The worst setup path moves away from the SRAMs to ``u_edit_path.u_matcher.suppress_level``, 6 ps lower than release 1.1's worst. The SRAMs of the top row, ``u_mem00`` to ``u_mem03`` and ``u_mem10``, arrive 34 to 39 ps before their partners at SS on the routed block, against 9 to 18 ps at the tree step: inside the registers' own spread (377.5 to 457.2 ps), at its early end. No step trims them.

The build
---------

``make signoff THREADS=8`` ran in a fresh clone of commit 8309e2c whose ``build`` folder was an empty folder of its own. Unlike ``rel11`` it did not run alone: the sign-off and our own checks of ``s18``, the tree judgements and a CI run went on beside it, so its stages took longer (clock tree 6 min 8 s, global route 16 min 40 s, detailed route 24 min 51 s on 14 threads at a peak of 28.4 GB). It reached GDS after 69 min and ended after 136 min 18 s with exit 0; the idle-ratio check's model took 3,413 s to build. The tree and the global route came out as ``s18``'s to the figure (621,728 um of global route; 93 setup and 284 hold endpoints for the route stage's repair; the enable flop the only clock-reach buffer). The detailed route did not: 14,947 violations after its first pass (``s18``: 15,122), 0 at its end.

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 15.4 ps, hold 2.9 ps
   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register emit_busy$_SDFF_PN0_/CLK at +32.2 ps
   [INFO FLW-0945] 0 private clock cells swapped to RVT, earliest port register u_emit.u_merger.tag_done$_SDFFCE_PN0P_/CLK at -44.0 ps
   [INFO FLW-0985] 344 cells swapped to RVT for hold, worst hold slack 12.2 ps
   [INFO FLW-0969] 3 clock cells swapped to SLVT for hold, worst hold slack 15.0 ps

The three clock-side swaps were the same cells as on ``s18``, for the same scan input (12.2 to 15.9 ps). Sign-off, the first step of ``make signoff``, gave SIGNOFF PASS:

.. code-block:: text

   setup/func/SS   0.015438 ns, u_edit_path.u_matcher.head_code[5]$_DFF_P_/QN to u_edit_path.u_matcher.suppress_level[2]$_SDFFCE_PP0P_/D
   hold/func/FF    0.015 ns, u_emit.u_merger.record_ring[2][18]$_DFF_P_/QN to u_emit.u_merger.record_ring[2][15]$_DFF_P_/SI
   hold/func/TT    0.023875 ns; hold/func/SS 0.032616 ns
   port_skew/func/SS/clk_core  0.043952 ns (at most 0.05), u_emit.u_merger.tag_done$_SDFFCE_PN0P_/CLK at 0.3774, mean 0.4214
   slew/func/TT    34.316 ps (at most 60); 0 of 11383 pins over
   slew/func/SS    0 pins over; worst scan_in_buffer_21/A 0.3 ns (at most 0.32)
   drop/VSS        2.0777 % (at most 2.4), 14.5 mV at clkbuf_leaf_180_clk (141.588, 11.34)
   drop/VDD        1.547 % (at most 2.4), 10.8 mV at u_mem05.u_ram (73.252, 25.92)
   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks in the same ``make signoff`` all passed: floorplan (53.0% placed), cell mix (SLVT 5.8% of cells), clock tree at SS, TT and FF, views (models within 8.6 ps functional and 14.4 ps scan at SS), peak power (traffic 78.21 mW, 1.55% and 2.08%; BIST 71.20 mW, 1.50% and 1.98%), scan shift (32 chains, 0 mismatches), four-state, copy limit and idle ratio (idle 0.329 mW against 19.206 mW sustained, 1.7%). The clock-tree check on this block:

.. code-block:: text

   insertion delay: mean 421.4 ps, min 377.4, 5% 401.3, median 422.8, 95% 441.6, max 457.2      (SS)
   register clock-pin slew: worst 34.3 ps at u_emit.u_merger.tag_done$_SDFFCE_PN0P_/CLK, 0 of 11381 pins over 60 ps   (TT)
   SRAM clock-pin slew: 42.6 to 50.9 ps, 0 of 11 pins over 60 ps                               (TT)
   SRAM clock arrival: -41.5 to +23.5 ps from the mean                                        (SS)
   SRAM clock arrival: -26.2 to +8.3 ps from the mean                                         (FF)
   CLOCK TREE CHECK PASSED at TT

The SRAM clock table of the integration notes gives each SRAM at each corner. The worst setup path touches no SRAM, and setup into the SRAMs keeps 99.1 ps at SS (44.5 ps on ``rel11``). The worst VSS drop moved from ``u_mem10`` in the north-west corner (1.94% on ``rel11``) to a leaf buffer of the core tree at the south edge, at 2.08%.

The clock-tree check was seen to fail: on ``rel11``'s routed block it reads the SRAM clock pins at 50.1 to 78.8 ps at TT and stops with ``FAIL: SRAM clock-pin slew over 60.0 ps at TT``. The integration notes' generator stops on a clock-tree report without its verdict.

Release bars
------------

``make release`` ran ``signoff run signoff/jihlava_psr.toml --release --out build/signoff/release`` on the same build folder, while the idle-ratio check of ``make signoff`` was still running:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 255 s
   PASS  drc          3 of 3 items passed, 810 s
   PASS  clocks       33 of 33 items passed, 813 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS jihlava_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Notes and package
-----------------

The checkout of ``rel12`` then moved to commit a9339ec, which changes the clock-tree check's script and the plan and no input of any stage, so no stage ran again. ``make notes RUN=rel12 BUILT=8309e2c`` wrote every table of the integration notes (the new SRAM clock table among them) and of the power note, and the drop map; ``python3 scripts/path_excerpts.py`` and ``make picture`` wrote the worst paths and the routed picture. Unlike release 1.1's, the idle-ratio figures and the views' report came from the runs within ``make signoff``.

Commit 1e66e7e holds the notes so made. At that commit ``make package RUN=rel12 BUILT=8309e2c`` collected 36 files, one more than release 1.1's, the SRAM clock table; its manifest is committed as ``runs/release-1.2.manifest``:

.. code-block:: text

   package /var/cache/jihlava_psr/rel12/package: 36 files, run rel12, built from 8309e2c, commit 1e66e7e
   stamps 8 stages, 70 sources equal to commit 1e66e7e

``make check-package`` held the package to its manifest and read its views back as collected:

.. code-block:: text

   manifest: 36 files, run rel12, built from 8309e2c, commit 1e66e7e
   model SS: 1616 port checks, largest differences functional +8.6 ps (edit_ready setup), scan +14.4 ps (scan_out[30] setup)
   VIEWS CHECK PASS
   PACKAGE CHECK PASS

``make package-fault`` moved ``s_axis_tdata[0]`` in a copy of the package, and the check failed on the manifest and on the read-back:

.. code-block:: text

   FAIL abstract: s_axis_tdata[0] is on M4 at (232.248, 18.0), planned on the west edge on M4
   FAIL abstract: an obstruction on M4 covers pin s_axis_tdata[0]
   FAIL jihlava_psr.lef differs from MANIFEST (size 182763, listed 182756)
   PACKAGE CHECK FAIL
   PACKAGE FAULT CAUGHT

What was not done
-----------------

- ``rel12`` shared the machine with other runs, so its times are not comparable with ``rel11``'s.
- The global route was judged on estimates from the saved guides, which read the clock leaves nearly without wire; the judgement compares the two trees and judges no limit.
- Nothing trims the SRAM clock arrival after the tree step (README, Open items).
- No rebuild of the release commit itself was made. It differs from 8309e2c in scripts, notes and documents, and in no input of a stage.
