Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
===================================================================================

The build folder of the earlier passes was gone with the machine that held it, so this pass builds the block again from a fresh clone, on a machine of 15 cores and 48 GB, at eight threads. It carries the third attempt at the last miss of the fifth pass, the clock-pin slew of the root gate's enable flop: a buffer of its own, made before global routing, so that the router routes it with the rest of the block.

How the run was made
--------------------

``make signoff THREADS=8`` in a fresh clone of commit f0adbc1, with an empty build folder. After the clock tree was written (``4_cts.odb``), the run was stopped, the clone was moved to commit a9d1ac1, and ``make signoff THREADS=8`` was started again. Between those commits only the route stage's inputs changed (``flow/clock_reach.tcl``, its place in the Makefile and the route stage's stamp) and the ECO stage's message numbers, so make rebuilt from global routing, and the stages up to the clock tree are those that a clean checkout of a9d1ac1 builds. One global route between the two was stopped after its first minute (the hook's first version, below).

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
