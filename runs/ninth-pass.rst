Ninth pass: the detailed router's time, port budgets and the last commit routed
===============================================================================

The eighth pass signed off a block built from the seventh pass's route, with two targets missed: hold kept 12.9 ps in func and mbist (``scan_in[17]``) and 1.5 ps in shift (``rst_core_n``), and our own peak check failed on the BIST part's drop (VSS 2.87%). The fixes for both were on main but not routed, because the detailed route took 4 h 41 min on eight threads. This pass found what set that time, routed the last RTL, and repaired the clock misses that its first sign-off showed.

.. list-table:: Runs of this pass
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Outcome
   * - ``route9``
     - route stage of commit 31475b6: port budgets in the hold repair, the local clock gates' nets on the default rule, 14 router threads; ECO of that commit
     - GDS, sign-off and our own checks
     - detailed route 28 min 19 s with no violation (seventh pass 4 h 40 min); hold 15.0 ps at worst in every mode; SIGNOFF FAIL on clocks (clock-pin slew 78.8 ps, port registers 52.1 ps early) and on coverage, whose build we had stopped
   * - ``eco9``
     - ECO with new cells on ``route9``'s detailed route
     - ECO, its detailed route's second attempt, stopped
     - first attempt stopped with DRT-1231 on a cell that the ECO did not touch; the ECO took that cell's wires away and routed again; stopped by us in that route's second pass to free memory
   * - ``eco10``
     - ECO of commit c77ddea (clock steps below, new cells) on ``route9``'s detailed route
     - ECO with its whole-block detailed route, extraction
     - the detailed route, with one retry after DRT-1231, took 23 min and ended with 35 violations; extracted hold -4.6 ps (mbist at FF); new cells off again (commit 4fa778a)
   * - ``eco11``
     - ECO of commit 4fa778a (clock steps, no new cells) on ``route9``'s detailed route
     - ECO; final stage when the machine stopped
     - ECO figures as ``eco10``'s before its route; result lost

What set the detailed router's time
-----------------------------------

The seventh pass's detailed route spent 35 h 34 min of processor time in 4 h 40 min on eight threads, and the eighth pass showed that fewer markers on M2 did not shorten it. The router's input had one thing that a stock block lacks. We counted the routing rules on the eighth pass's global route (odb, ``getNonDefaultRule`` of each net):

.. code-block:: text

   NDR nets 2339, 1160 rules
   drivers: ICGx2 1152, BUFx8 1179 (the gates' first buffers), BUFx12 4, ICGx4 1, port 3
   CTS_NDR_4 [('_48297__local_7', 'ICGx2_ASAP7_75t_L', 2), ('clknet_0__48297__local_7', 'BUFx8_ASAP7_75t_L', 3)]
   rule: M1 to M3 width 18, spacing 36; M4, M5 24/48; M6, M7 32/64 (nm)

The tree builder runs once for each clock gate, and gave each of the 1,152 local gates' output nets and the first net below it a double-spacing rule of its own, as if each were a root. These are short nets with two or three pins each, in the densest rows, and double spacing from M1 up is what the router then has to keep around every one of their pins. The route stage now takes the rule off every net of a rule whose nets a local clock gate drives, and keeps it on the 37 nets of the root gate's and the ungated branches' trees (``flow/grt_pre.tcl``; on the last commit's clock tree 2,330 nets cleared, 37 kept).

.. list-table:: Detailed route
   :header-rows: 1

   * - Figure
     - Seventh pass (8 threads)
     - ``route9`` (14 threads)
   * - First pass
     - 59 min 59 s, 7 h 51 min of processor time
     - 9 min 28 s, 1 h 59 min of processor time
   * - Violations after it
     - 26,316
     - 15,338
   * - Whole detailed route
     - 4 h 40 min 39 s, 35 h 34 min of processor time
     - 28 min 19 s, 5 h 41 min of processor time
   * - Passes to no violation
     - 7
     - 6
   * - Peak memory
     - 28.0 GB
     - 28.1 GB

Processor time fell to a sixth, so the rules, not the thread count, set the time. The route stage now runs on its own thread count (``ROUTE_THREADS``, 14), which its stamp carries. The global route had no overflow (M2 41.3%, M7 2.8%), 626,239 um of wire, and took 14 min 23 s.

Port budgets in the route stage's hold repair
---------------------------------------------

An input port's hold slack moves with its capture register's clock against the reference pin, and after routing the ECO's clock swaps move leaves by tens of picoseconds. A port path has one or two cells, which the ECO's hold swaps cannot slow once they are RVT. On the seventh pass ``scan_in[17]`` read 18.5 ps at global route and 8.9 ps routed (12.9 after the ECO), and ``ahb_hwdata[14]`` 18.1 and 15.8. The route stage's hold repair now sees every data input 10 ps earlier than the constraints say (``set_input_delay -min -10`` against the same reference pins, put back to 0 after the repair).

.. code-block:: text

   [INFO RSZ-0046] Found 326 endpoints with hold violations.
       final |       4 |     311 |            0 |    +0.2% |  15.017 |   0.000 | u_emit.u_merger.u_skid.ring_data[2][100]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 311 hold buffers.

The same repair on the eighth pass's global route of this RTL inserted 185 buffers. On ``route9`` sign-off read hold of 15.0 ps at worst in func, mbist and shift at FF (+15.001 ps, a scan input), and ``rst_core_n`` into the reset synchronizer kept 69.2 ps in shift at FF.

The ECO's clock steps
---------------------

``route9``'s sign-off failed ``clocks`` twice over:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.052091 ns (at most 0.05), u_clock_island.gate_enable$_DFF_P_/CLK at 0.3629, mean 0.415; 3 of 752 port registers over
   fail slew/func/TT: 78.779 ps (at most 60), u_mem04.test_enable$_SDFF_PN0_/CLK; 2 of 11383 pins over

Early port registers. The ECO's reset-synchronizer step swaps every cell on the first stage's clock path to SLVT, which speeds the whole ungated island. It was written when that path missed hold by 17 ps. Since the route stage puts the shift budget into its repair, the path has a delay cell, and the swaps left it 69.2 ps. They also put three island registers up to 52.1 ps before the mean at SS. The step now runs only while the first stage's hold, on the ECO session's shift stand-in, is under the ECO margin. ``eco10`` read 40.6 ps there before any swap and made none. A new step then takes each port register that sits more than ``ECO_PORT_TARGET`` (30 ps) before the mean, counted as sign-off counts it (midway between early and late arrival at SS, on every data input's and output's paths: 752 registers, as sign-off found), and moves to RVT any clock cell on its path that drives it alone. Shared cells stay, since they move other registers too.

.. code-block:: text

   [INFO FLW-0948] Reset synchronizer: hold 40.6 ps at its first stage, no swaps
   [INFO FLW-0943] Earliest of 752 port registers u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at -45.5 ps from the mean
   [WARNING FLW-0944] No private LVT or SLVT clock cell left on the path of u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK, at -40.5 ps from the mean
   [INFO FLW-0945] 1 private clock cells swapped to RVT, earliest port register u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at -40.5 ps

The first version of that step measured the late arrival alone. It put the enable flop at -31.3 ps, 21 ps nearer the mean than sign-off, and would have left it over the limit. We saw that on a test session of the routed block and changed it before the run.

Clock-pin slew. One leaf net of the register tree, ``clknet_leaf_203_clk_regs`` (a BUFx8), drives two SRAM clock pins (``u_mem04``, ``u_mem05``), two flops and a dummy load, over 23 um. The SRAMs are hung on the register tree after the tree is built, so the tree builder never saw their load. The two flops read 70.5 and 78.8 ps at TT. A threshold swap keeps the wires and cannot mend this, so the ECO now adds cells by default (``ECO_NEW_CELLS = 1``). Each such pin gets a buffer from another leaf, and the ECO's detailed route runs over the whole block. In ``eco9`` that route stopped with DRT-1231 on ``u_emit.u_walker.step2_value_length[4]/SE``, a cell that the ECO had not touched. The ECO took the wires of that cell's five nets away and started the router again, which was converging (164 violations early in its second pass) when we stopped it to free memory for ``eco10``.

``eco10`` ran the new clock steps with new cells. The ECO buffered the two clock pins, made no reset-synchronizer swap, moved one private clock cell to RVT, and kept setup at 22.0 ps and hold at 15.0 ps on its own session. Its whole-block detailed route stopped once more with DRT-1231, routed again after the ECO took those nets' wires away, and ended after 23 min with 35 violations: M1 and M2 spacing between the 37 trunk nets that keep their double-spacing rule (``hclk``, ``hclk_regs``, ``clknet_0_tck`` among them) and the rails, and M4 shorts. Extraction of that route read hold at -4.6 ps (mbist at FF, ``u_mem07.u_ram/ce_in``). A router that leaves violations and moves hold by 20 ps is not a last step, so new cells are off again (``ECO_NEW_CELLS = 0``, commit 4fa778a) and the slew miss went to the pending list with its cause (commit 02c80d1).

The cause lies before the tree is routed: the route stage already buffers register clock pins far from their leaf driver (``flow/clock_reach.tcl``), before its global route. It now also takes register pins over the slew figure on a leaf that drives an SRAM clock pin (commit 91bf8e3). On ``route9``'s clock tree that step buffered exactly the two pins, whose slew estimate at SS fell from 103.7 and 88.6 ps to about 14 ps and whose arrival moved from about 500 to 468 ps; the global route that followed had no overflow. That trial was not routed further: the machine stopped first.

``eco11``, the ECO of commit 4fa778a without new cells on ``route9``'s route, repeated ``eco10``'s ECO figures (left two clock pins, FLW-0989) and was in its final stage when the machine stopped; its result and its build folder were lost with it.

The BIST part of the peak
-------------------------

``route9`` is the first block routed from the BIST data RTL (commits 797777a and 7701571). Our own peak check (``make power-peak``) read, on that block:

.. code-block:: text

   part      window (ns)          total (mW)  cells  clock tree  macros  VDD drop  VSS drop
   traffic    6217.5 to  9400.5       78.19  17.52        9.42   60.67     1.66%     1.94%
   bist      10189.0 to 12724.0       71.13  10.45        7.74   60.67     1.50%     1.76%
   PEAK POWER PASS

The BIST part's drop fell from 2.38% and 2.87% (eighth pass) to 1.50% and 1.76%, and its power from 74.54 to 71.13 mW. The traffic part stays the peak.

Where the pass ended
--------------------

The machine stopped during ``eco11``, and every build folder of this pass was lost with it. No block of this pass was signed off. The next pass built the last commit from an empty build folder (run record "Tenth pass: the last commit from an empty build folder").

Notes on the runs
-----------------

- ``route9``'s coverage check failed because we ended a compile process of it: to free memory for ``eco9`` we stopped the idle-ratio check and, by mistake, compile processes of sign-off's coverage build. Its idle-ratio check was not run. Neither says anything about that block.
- ``eco9`` ran at first from a build folder whose ECO had failed on a missing file. The failed ECO had left the detailed route's copy as ``5_route.odb``, so the next make went on to the final stage without an ECO. The Makefile now deletes the result of a failed stage (``.DELETE_ON_ERROR``).
- The stage stamps carry ``THREADS``, so a make with another count rebuilds from synthesis. One did, for a few seconds, on a copy of the build folder, and the copy was made again.
- A clean checkout's ``make signoff`` was started on commit 31475b6 (synthesis through placement in 13 min on one core) and stopped in its global route: the machine's memory holds one detailed route at a time, and the ECO runs came first.
