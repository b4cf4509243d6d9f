Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
===================================================================================

The build folder of the earlier passes was gone with the machine that held it, so this pass builds the block again from a fresh clone, on a machine of 15 cores and 48 GB, at eight threads. It carries the third attempt at the last miss of the fifth pass, the clock-pin slew of the root gate's enable flop: a buffer of its own, made before global routing, so that the router routes it with the rest of the block.

How the run was made
--------------------

``make signoff THREADS=8`` in a fresh clone of commit f0adbc1, with an empty build folder. After the clock tree was written (``4_cts.odb``), the run was stopped, the clone was moved to commit d4f7abc, and ``make signoff THREADS=8`` was started again; that global route was stopped after its first minute (the hook's first version, below), and the run was started once more at commit a9d1ac1. Between those commits only the route stage's inputs changed (``flow/clock_reach.tcl``, its place in the Makefile and the route stage's stamp) and the ECO stage's message numbers, so make rebuilt from global routing, and the stages up to the clock tree are those that a clean checkout of a9d1ac1 builds. Once the ECO's session at TT had found no clock pin over the figure, the run was stopped at the start of sign-off, the pending list was emptied (commit 7683a35, which changes no stage's input), and ``make signoff`` was started a last time; every stage was up to date and it went straight to the sign-off run. No single uninterrupted ``make signoff`` of one commit was run.

Stage times on this machine, eight threads:

.. code-block:: text

   synthesis          2 min 2 s     (Yosys 1 min 42 s)
   floorplan          1 min 11 s
   placement          5 min 0 s     (global placement 3 min 20 s)
   clock tree         4 min 53 s   4,278 hold buffers, setup +30.1 ps and hold +15.0 ps on placement estimates
   global route      11 min 32 s   no overflow, 21.32% of the resources
   detailed route     4 h 49 min    8 passes to no violation, 28.8 GB at peak
   ECO stage          9 min         no new cells

Violations after each pass of the detailed router were 26,270, 4,346, 2,758, 129, 26, 3, 3 and 0 (third pass: 26,344, 4,273, 3,092, 198, 13, 1, 1 and 0). Its first three passes took 54, 89 and 56 minutes, against 33, 55 and 50 on the earlier machine, though all eight threads ran at full load.

The far clock pin
-----------------

Sign-off read 66.15 ps of slew at TT on ``u_clock_island.gate_enable$_DFF_P_/CLK`` (limit 60) in the fifth pass. The plan fixes that flop beside the root gate at the south centre, while the tree builder puts it on a leaf of the ungated island, whose driver stands 60 um or more to the west. The ECO's buffer of its own had needed a detailed route of the whole block, which stopped twice with DRT-1231.

``flow/clock_reach.tcl`` now runs before global routing (``PRE_GLOBAL_ROUTE_TCL``, given by the Makefile with the route stage, so that no earlier stage's inputs change). A register clock pin farther than 40 um from its leaf driver gets a ``BUFx4_ASAP7_75t_L`` beside it, fed from the net above the leaf driver, as the ECO's edit did. The route stage's own repair then times the block with it, and the detailed router routes it with everything else.

Its first version took every pin past 40 um, 22 of them: the island's registers and some of the test port's status registers. Each new buffer put a branch on the island tree's root net, and the island's registers moved from about 421 ps to about 464 ps at SS, which would have taken their port registers far from the mean arrival. That global route was stopped within its first minute. The committed version also asks for more than 70 ps of slew at SS on the stage's placement estimates (85.4 ps on the enable flop, about 1.3 times its 66 ps at TT), which takes one pin:

.. code-block:: text

   [INFO FLW-0955] u_clock_island.gate_enable$_DFF_P_/CLK 92.4 um from its leaf driver clkbuf_1_0__f_clk_core_regs:
                   buffer clock_reach_0 from clknet_0_clk_core_regs; before: arrival 460.7 ps, slew 85.4 ps at SS on placement estimates
   [INFO FLW-0956] 1 register clock pins farther than 40 um from their leaf driver with over 70 ps of slew at SS
   [INFO FLW-0957] u_clock_island.gate_enable$_DFF_P_/CLK after: arrival 454.6 ps, slew 15.3 ps at SS on placement estimates;
                   leaf driver's input clkbuf_1_0__f_clk_core_regs/A from 393.5 to 397.2 ps

On placement estimates the pin's slew falls from 85.4 to 15.3 ps at SS, its arrival moves 6.1 ps earlier, and the island's other registers 3.7 ps later. Whether sign-off's 60 ps at TT holds on the routed block is read after routing.

Global route
------------

No overflow (21.32% of the resources used, as in the third pass). The stage's repair inserted 865 buffers on 164 nets for slew, resized 66 cells and inserted 12 buffers for setup, and 109 hold buffers, and ended at setup +30.2 ps and hold +15.0 ps on global-route estimates, against +30.5 and +15.0 ps in the third pass. 63,765 cells.

Detailed route and ECO
----------------------

The router ended with no violation and no antenna violation after 4 h 49 min. The ECO stage, unchanged apart from its message numbers and run with ``ECO_NEW_CELLS = 0``, gave on its own extraction:

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 18.6 ps, hold 2.7 ps
   [INFO FLW-0995] Latest port register patch_wdata[195]$_DFF_P_/CLK at +56.1 ps from the mean
   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register patch_wdata[195]$_DFF_P_/CLK at +30.5 ps
   [INFO FLW-0998] Reset synchronizer: 13 clock cells to SLVT, 1 data cells to RVT, first stage DFFHQNx1_ASAP7_75t_SL, root gate's driver clkbuf_1_0__f_clk_core to RVT
   [INFO FLW-0976] After the clock swaps: setup 31.0 ps, hold 3.2 ps
   [INFO FLW-0985] 1 cells swapped to RVT for hold, worst hold slack 6.3 ps
   [INFO FLW-0983] Hold 1.3 ps in shift at FF on u_clock_island.u_reset_sync.first_stage$_DFF_P_/D
   [INFO FLW-0983] Hold 4.8 ps in shift at TT on u_clock_island.u_reset_sync.first_stage$_DFF_P_/D

Its session at TT (``flow/eco_clock_slew.tcl``) found no register clock pin over 57 ps of slew, where the fifth pass's found the enable flop at 66 ps: on the ECO's extraction the buffer before global routing has taken that pin under the limit. The ECO's own func hold after its swaps is +6.3 ps, against -2.1 ps in the fifth pass.

Sign-off
--------

``signoff run signoff/jihlava_psr.toml --record``, the first step of that ``make signoff``, with an empty pending list:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: ... die_area_um2=36242 ... power_mw=77.906 period_ns=1 setup_slack_ns=0.030956 hold_slack_ns=0.001844 ...
   SIGNOFF PASS jihlava_psr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no locked limits beside it, so ``lock`` had nothing to compare; ``signoff run signoff/jihlava_psr.toml --only lock`` in the project checkout gave ``PASS lock 2 of 2 items passed``.

Setup +31.0 ps in func and mbist at SS (``patch_wdata[192]`` into ``u_edit_path.edit_superseded[2]``). Hold passes in all three modes at all three corners: func +10.5 ps at SS, +16.0 ps at TT, +6.6 ps at FF (``buf_wdata[117]`` into ``u_mem00`` write data); shift +1.8 ps at FF on ``rst_core_n`` into the reset synchronizer's first stage; mbist +9.3 ps at FF. Register clock-pin slew at most 50.6 ps at TT (``u_edit_path.u_matcher.match_depth[38]``), 0 of 11,381 pins over 60: the enable flop is no longer the worst. Port registers within 45.9 ps of the mean at SS (func; 47.7 ps in shift, whose bar is 500), 32.5 ps at TT and 25.2 ps at FF. Static drop 1.54% (VDD) and 1.94% (VSS) at peak, power 77.91 mW at TT. ``runs/worst-paths.rst`` holds the worst setup and hold path of each mode.

The project's own checks in the same ``make signoff``:

.. code-block:: text

   FLOORPLAN CHECK PASSED
   CELL MIX PASS                 SLVT 3,840 cells (6.0%), 402.6 um2 (4.1%)
   CLOCK TREE CHECK PASSED at SS insertion mean 396.3 ps, 5% to 95% 378.7 to 414.0 ps; port registers +31.0 ps at most
   CLOCK TREE CHECK PASSED at TT register clock-pin slew at most 50.6 ps, 0 of 11,379 over 60 ps
   CLOCK TREE CHECK PASSED at FF

The run was then stopped while ``scripts/views.py`` wrote the hand-off views, so the views check, the peak-power check (with the BIST part of the peak run), the scan shift, the four-state, copy-limit and idle-ratio checks did not run in it. The four-state and copy-limit checks passed in the CI run of commit a9d1ac1 (``make ci``, which runs both on the RTL).

What stays open
---------------

- The BIST part's drop in our own peak check, 2.40% (VDD) and 2.77% (VSS) on the fifth pass's block; not run on this block.
- The views, peak-power, scan-shift and idle-ratio checks on this block.
- Hold keeps 1.8 ps at worst (shift at FF), not 15 ps.
- One uninterrupted ``make signoff`` of the final commit from a clean checkout.
