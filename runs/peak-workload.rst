Peak workload: traffic against BIST
===================================

The specification takes the peak as the larger of back-to-back 8 KB messages with edits at every nesting level and memory BIST on all 11 macros at once. The bench's ``+test=peak`` ran the traffic alone, and the sign-off power check averaged over it, so nothing compared it with BIST. We added BIST on all 11 macros to the same run, after the traffic, with marks of its own for each part, and measured both parts with the sign-off power and IR checks.

Method
------

The specification's limits fix the power check's workload to ``test=peak``, and the sign-off configuration sets its window to the run's peak marks. ``scripts/power_window.py`` writes a copy of the sign-off configuration into the build folder in which only the window differs, naming the marks of one part (``traffic_start_ns`` and ``traffic_end_ns``, or ``bist_start_ns`` and ``bist_end_ns``). Everything else, the limits included, is the sign-off configuration's own. ``scripts/peak_power.py`` then reads both outputs, takes each window from the power check's own note and the marks from the run's log, and fails unless the peak marks stand on the part with the larger power.

BIST starts through the test access port once the traffic has drained. The bench sees ``STATUS.busy`` rise and fall over AHB-Lite a few cycles late, so the BIST window starts where busy is first seen and ends 32 cycles before it is seen to fall, so that the window lies inside the BIST run. BIST lasted 2,567 core cycles, and the window holds 2,535 ns of it.

Both parts were measured on the routed block of the first full sign-off run (flow of commit f145934, earlier grid). ``make power-peak`` runs, for each part,

.. code-block:: text

   python3 scripts/power_window.py bist --out build/power/bist.toml
   signoff run build/power/bist.toml --only placement,power,ir --out build/signoff/power-bist

and then ``python3 scripts/peak_power.py build/signoff/power-traffic build/signoff/power-bist``. It took 11.7 minutes on two cores. The placement check only supplies the die size for the drop map.

Results
-------

.. code-block:: text

   part      window (ns)          total (mW)  cells  clock tree  macros  VDD drop  VSS drop
   traffic    6217.5 to  9400.5       73.81  13.04        4.92   60.77     6.57%     6.33%
   bist      10189.0 to 12724.0       70.93  10.21        3.71   60.72     6.55%     6.28%
   peak marks 6217.5 to 9400.5 ns, the larger part is traffic at 73.81 mW (TT, an estimate on the stated SRAM power)
   PEAK POWER PASS

Traffic is the peak by 2.9 mW, so the peak marks stay on the traffic part, and its figure is the one that the first full sign-off run gave (73.81 mW). The macro share is nearly equal in both parts, because the check adds each macro's stated power at one access a cycle (29.5 mW) whatever the run does, and the fakeram Liberty views add clock-pin energy on every core clock edge (29.6 mW) and leakage (1.42 mW). With the macros at full rate in both, the cells decide. BIST drives more combinational power through the buffer trees that carry its address and data to all 11 wrappers, and less in flops and clock tree, since the datapath holds still.

The drop is nearly the same in both parts (6.57% and 6.55% on VDD), because its worst points are the macros' supply points and the macros draw the same in both.

Note that the order would turn if the macros were counted by their accesses. BIST accesses every buffer macro and the schema table in every cycle, the index banks in half and the patch value macros in a quarter of them (their depth against 256 addresses), while traffic accesses them in 7% to 32% of the cycles. At the stated figures scaled by access, the macros draw 22.0 mW in BIST and 7.2 mW in traffic, and BIST would be the larger part by about 12 mW. The plan counts every macro at one access a cycle in the peak, and the traffic figure with all macros at full rate bounds BIST under either count, since BIST's cells draw less and no macro is accessed more than once a cycle. The drop that sign-off judges therefore covers both parts.

Release 1.0 block
-----------------

``make power-peak`` within ``make signoff`` on the block of the flow of commit dfb4bf9 (run record "Fourth pass: the ECO's database, one clock pin and a reset hold in shift"), which has the present grid:

.. code-block:: text

   part      window (ns)          total (mW)  cells  clock tree  macros  VDD drop  VSS drop
   traffic    6217.5 to  9400.5       77.94  17.26        9.17   60.68     1.54%     1.94%
   bist      10189.0 to 12724.0       74.59  13.91        7.45   60.67     2.40%     2.77%
   peak marks 6217.5 to 9400.5 ns, the larger part is traffic at 77.94 mW (TT, an estimate on the stated SRAM power)
   PEAK POWER PASS

The peak marks stand on traffic, which draws 3.4 mW more. But on this grid the drop is no longer led by the macros' supply points, and the BIST part drops more than traffic: its sign-off IR check failed with 2.40% on VDD and 2.77% on VSS against 2.4% at peak, so ``make power-peak`` exits with 1. The worst points are the buffers on the macros' write data (``place9098`` before ``wd_in[47]`` of ``u_mem08`` and ``u_mem09``, ``place8587`` before ``wd_in[63]`` of ``u_mem00`` and ``u_mem02``). From the per-cell power that each part's IR check gave its solver, the cells in a 30 x 30 um box around the VDD point draw 1.253 mW in BIST and 0.282 mW in traffic, and one net, the BIST data value from ``u_mem00.test_value`` through an AND2, 29 buffers and 608 gates to the macros' ``wd_in``, draws 0.567 mW in BIST and 0.047 mW in traffic (power note, Static IR drop). The sentence above that the drop judged on traffic covers both parts held on the first block, not on this one. The BIST drop stands as an open miss of our own check (see the power note). The fifth pass's block (flow of commit a54eb6a, run record "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop"), whose ECO differs by three threshold swaps, gave the same figures to the hundredth in its own ``make signoff``.

Failing input
-------------

With the peak marks of both outputs rewritten to the BIST window, as a bench that put them on the wrong part would print, the check reports:

.. code-block:: text

   peak marks 10189 to 12724 ns, the larger part is traffic at 73.81 mW (TT, an estimate on the stated SRAM power)
   error: the peak marks are not on traffic, the part that draws most
   PEAK POWER FAIL

and exits with 1. A single output folder fails with ``the peak is the larger of two parts: give a folder for each``.

Not checked
-----------

- Where BIST draws its power. Its buffer trees sit elsewhere than the datapath, and only its worst drop (6.55% on VDD) was compared, not its map.
- Other corners. The power check runs at TT.
