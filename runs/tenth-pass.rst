Tenth pass: the last commit from an empty build folder
======================================================

The ninth pass ended with the machine's stop during ``eco11``, and its build folders were lost. Its last commits carried three changes that no routed block had shown together: the local clock gates' nets on the default routing rule and port budgets in the route stage's hold repair (commit 31475b6), the ECO's clock steps without new cells (commits 2cdc06b and 4fa778a), and, from a trial that reached global route only, register clock pins on a leaf that also drives an SRAM clock pin buffered before global route (commit 91bf8e3). This pass built that commit from an empty build folder, mended the one miss its sign-off showed, and signed off.

.. list-table:: Runs of this pass
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Outcome
   * - ``main10``
     - commit 91bf8e3 from an empty build folder (``make final THREADS=8``, then ``make signoff THREADS=8`` at commit b449ab6, which empties the pending list)
     - GDS, sign-off and our own checks
     - 56 min to GDS; SIGNOFF FAIL on ``electrical`` alone (one scan input at 322.5 ps of slew at SS, limit 320), 27 checks pass; our own floorplan, cell-mix, clock-tree and views checks pass; its peak-power and idle-ratio checks were stopped once ``eco12`` had passed
   * - ``eco12``
     - commit 2a7f867, the ECO's slew step, over a copy of ``main10``'s build folder: ECO, final stage, sign-off and our own checks
     - GDS, sign-off and our own checks
     - SIGNOFF PASS, 28 checks; our own floorplan, cell-mix, clock-tree, views, peak-power, scan-shift, four-state and copy-limit checks pass; the idle-ratio check failed when its model build ran past its one-hour limit
   * - ``clean12``
     - commit 2a7f867 in a fresh clone with an empty build folder: ``make cts THREADS=8``, then ``make signoff THREADS=8``; the checkout moved to commit fac7826 (idle-ratio script only) before the idle-ratio step
     - GDS, sign-off and our own checks
     - SIGNOFF PASS, 28 checks; every one of our own checks passes, the idle-ratio check among them (1.6%); ``make signoff`` exited 0

The build from an empty folder
------------------------------

``make final THREADS=8`` ran in a checkout of commit 91bf8e3 whose ``build`` folder was empty, and reached GDS in 56 min: synthesis to detailed placement 7 min, clock tree 4 min, global route with its repairs 8 min 40 s, detailed route 22 min 20 s, ECO 7 min 30 s, final stage 6 min 30 s. The tree repeated ``route9``'s: the two flops on the SRAM leaf read the same 500.6 and 501.3 ps of arrival and 103.7 and 88.6 ps of slew at SS on placement estimates, to the tenth of a picosecond.

.. code-block:: text

   grt_pre: non-default rule kept on 37 clock nets, cleared on 2330 behind local clock gates
   [INFO FLW-0955] u_clock_island.gate_enable$_DFF_P_/CLK 81.7 um from its leaf driver clkbuf_1_1__f_clk_core_regs: buffer clock_reach_0 from clknet_0_clk_core_regs; before: arrival 474.0 ps, slew 70.1 ps at SS on placement estimates
   [INFO FLW-0955] u_mem04.check_pending$_SDFF_PN0_/CLK 6.3 um from its leaf driver clkbuf_leaf_203_clk_regs: buffer clock_reach_1 from clknet_4_3__leaf_clk_regs; before: arrival 500.6 ps, slew 103.7 ps at SS on placement estimates
   [INFO FLW-0955] u_mem04.test_enable$_SDFF_PN0_/CLK 7.2 um from its leaf driver clkbuf_leaf_203_clk_regs: buffer clock_reach_2 from clknet_4_3__leaf_clk_regs; before: arrival 501.3 ps, slew 88.6 ps at SS on placement estimates
   [INFO FLW-0957] u_mem04.check_pending$_SDFF_PN0_/CLK after: arrival 469.1 ps, slew 14.2 ps at SS on placement estimates; leaf driver's input clkbuf_leaf_203_clk_regs/A from 425.9 to 429.7 ps
   [INFO FLW-0957] u_mem04.test_enable$_SDFF_PN0_/CLK after: arrival 467.7 ps, slew 14.0 ps at SS on placement estimates; leaf driver's input clkbuf_leaf_203_clk_regs/A from 425.9 to 429.7 ps

The global route had no overflow (M2 41.25%, M7 2.79%, 626,243 um). Its setup repair ended at +31.5 ps, and its hold repair found 333 endpoints and inserted 315 buffers, to +15.017 ps. The detailed route took 21 min 50 s of router time (4 h 12 min of processor time on 14 threads, peak 28.5 GB): its first pass 7 min 05 s with 15,091 violations, then 1,388, 823, 83, 7, 3, 3 and 0 in eight passes. ``route9`` took 28 min 19 s from the same global route figures, which is the router's own variation here (Open items in the README).

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 28.2 ps, hold 6.3 ps
   [INFO FLW-0995] Latest port register emit_busy$_SDFF_PN0_/CLK at +67.2 ps from the mean
   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register m_axis_tdata[169]$_DFF_P_/CLK at +40.3 ps
   [INFO FLW-0948] Reset synchronizer: hold 40.3 ps at its first stage, no swaps
   [INFO FLW-0943] Earliest of 752 port registers u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at -47.6 ps from the mean
   [INFO FLW-0945] 1 private clock cells swapped to RVT, earliest port register u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at -42.6 ps
   [INFO FLW-0985] 371 cells swapped to RVT for hold, worst hold slack 15.0 ps
   [INFO FLW-0966] 0 endpoints under the hold margin in shift at FF

Before the whole sign-off, ``signoff run signoff/jihlava_psr.toml --only clocks`` (its own output folder) read the clock figures on that block, since the pending list still held the TT slew row:

.. code-block:: text

   FAIL  clocks       33 of 34 items passed, 561 s
           fail pending/slew/*/TT: nothing fails under the pending row jihlava_psr:clocks:slew/*/TT: remove the row
   port_skew/func/SS/clk_core: 0.042603 ns (at most 0.05), u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at 0.3655, mean 0.4081; 0 of 752 port registers over
   slew/func/TT: 47.103 ps (at most 60), u_edit_path.g_table[0].u_table.write_value_row[5]$_SDFFCE_PP0P_/CLK; 0 of 11383 pins over

The slew at the SRAM leaf's flops, 78.8 ps on ``route9``, is mended at its cause, and the earliest port register sits 42.6 ps before the mean, as the ECO's own figure said. Commit b449ab6 emptied the pending list, and ``make signoff THREADS=8`` ran over the same build folder, which it found up to date.

``main10``'s sign-off
---------------------

``signoff run signoff/jihlava_psr.toml --record`` gave SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 189 s
           fail slew/func/SS: 1 pins over; worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI 0.3225 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI 0.3225 ns (at most 0.32)
           fail slew/mbist/SS: 1 pins over; worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI 0.3225 ns (at most 0.32)

The net is ``_04078_``: the QN of ``u_edit_path.g_table[1].u_table.value_length[147]`` (SDFHx1, LVT) drives that scan input and two gates. Its driver and loads were the same in the detailed route and in the final block (read from both databases), so the ECO had not touched it: the route stage's repair, which judges slew on estimated wires with a 20% margin, passed a net that reads 322.5 ps once routed. Every other figure passed: setup +28.4 ps (func and mbist at SS), hold +15.0 ps at FF in every mode, port registers 42.6 ps from the mean, clock-pin slew 47.1 ps at TT, drop 1.66% and 1.94%.

A threshold swap reaches this without touching a wire. The ECO now has a slew step (``flow/eco_slew.tcl``, commit 2a7f867): after the hold swaps, it lists every load pin over ``ECO_SLEW_LIMIT`` (300 ps) at the slow corner on the ECO's own extraction, swaps each such net's driver to the next faster flavour, and undoes a swap that leaves the driver's hold slack under the ECO margin or the net no better. On ``main10``'s final block, in a session of its own, it read the same 322.5 ps as sign-off:

.. code-block:: text

   [INFO FLW-0960] 3 load pins over 300 ps of slew at the slow corner, worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI at 322.5 ps
   [INFO FLW-0963] u_edit_path.g_table\[1\].u_table.value_length\[147\]$_DFF_P_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL): slew 322.5 to 280.4 ps, hold through it 44.3 ps
   [INFO FLW-0964] 1 drivers swapped for slew; 0 load pins left over 300 ps

``eco12``: the slew step, signed off
------------------------------------

``eco12`` ran ``make signoff THREADS=8`` in a clone of commit 2a7f867 over a copy of ``main10``'s build folder. The stamps of every stage up to the detailed route matched, so only the ECO, the final stage and the checks ran. The ECO repeated ``main10``'s figures and made the one slew swap:

.. code-block:: text

   [INFO FLW-0985] 371 cells swapped to RVT for hold, worst hold slack 15.0 ps
   [INFO FLW-0960] 3 load pins over 300 ps of slew at the slow corner, worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI at 322.5 ps
   [INFO FLW-0963] u_edit_path.g_table\[1\].u_table.value_length\[147\]$_DFF_P_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL): slew 322.5 to 280.4 ps, hold through it 44.3 ps
   [INFO FLW-0964] 1 drivers swapped for slew; 0 load pins left over 300 ps

Sign-off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 189 s
   PASS  slack        63 of 63 items passed, 197 s
   PASS  clocks       33 of 33 items passed, 722 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  rtl          7 of 7 items passed, 921 s
   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   0.028429 ns, u_edit_path.edit_path_length[20]$_DFF_P_/QN to _89060__local_1/ENA
   hold/func/FF    0.015 ns, m_axis_tdata[223]$_DFF_P_/QN to m_axis_tdata[236]$_DFF_P_/SI
   hold/shift/FF   0.015 ns, the same path
   slew/func/SS    0 pins over; worst scan_out_buffer_24/Y 0.2924 ns (at most 0.32)
   drop/VSS        1.938 % (at most 2.4), 13.6 mV at u_mem10.u_ram (5.26, 133.392)
   drop/VDD        1.6631 % (at most 2.4), 11.6 mV at clkbuf_leaf_173_clk (164.43, 49.95)

Our own checks in the same ``make signoff``: floorplan (53.0% placed), cell mix (SLVT 5.8% of cells), clock tree at SS, TT and FF (at SS mean insertion 408.1 ps, skew 77.3 ps, farthest port register +40.3 ps; at TT register clock-pin slew 47.1 ps at worst, 0 of 11,381 over 60), views (models within 8.9 ps functional and 16.4 ps scan at SS), peak power (traffic 78.17 mW, 1.66% and 1.94%; BIST 71.11 mW, 1.50% and 1.76%), scan shift (32 chains, 0 mismatches), four-state and copy limit all pass.

The idle-ratio check failed without a figure:

.. code-block:: text

   error: verilator ran past 3600 s, see .../idle_ratio/build.log
   IDLE RATIO FAIL

Its -O0 model took 26 min to build with free cores and 57 min on two (release 1.0 and the eighth pass). Here it ran beside the sign-off run and beside ``main10``'s own idle-ratio build, which we stopped once ``eco12`` had passed sign-off, and one C++ file was still compiling after 32 min when the limit hit. The limit also left that compiler running. The check now gives the build a limit of its own (3 h) and 8 jobs (commit b12240d), and ends a timed-out tool's whole process group (commit fac7826; seen to fail at a 30 s limit on ``eco12``'s netlist with nothing left running). The check was not run again on ``eco12``'s block.

``clean12``: the last commit from an empty build folder
-------------------------------------------------------

``eco12`` began from a copied build folder, so the last commit was built once more in a fresh clone whose ``build`` folder was empty. ``make cts THREADS=8`` ran first, and ``make signoff THREADS=8`` then went on from the stamps, so that this run's detailed route would not share the machine's memory with ``eco12``'s checks. Before ``clean12`` reached its idle-ratio step its checkout was moved to commit fac7826, which changes only that check's script (above).

The tree and the global route repeated ``main10``'s (global-route repair to +15.017 ps of hold with 315 buffers). The detailed route did not: 15,234 violations after its first pass (``main10``: 15,091), 0 after its sixth, in 25 min (peak 28.8 GB). The ECO then read, on its own extraction:

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 27.0 ps, hold 6.2 ps
   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register u_clock_island.reset_released$_DFF_P_/CLK at +40.1 ps
   [INFO FLW-0948] Reset synchronizer: hold 40.2 ps at its first stage, no swaps
   [INFO FLW-0945] 1 private clock cells swapped to RVT, earliest port register u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at -42.7 ps
   [INFO FLW-0985] 345 cells swapped to RVT for hold, worst hold slack 15.0 ps
   [INFO FLW-0960] 3 load pins over 300 ps of slew at the slow corner, worst u_edit_path.edit_ancestor_codes[424]$_DFF_P_/SI at 320.3 ps
   [INFO FLW-0963] u_edit_path.g_table\[1\].u_table.value_length\[147\]$_DFF_P_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL): slew 320.3 to 278.3 ps, hold through it 43.7 ps

The same net read 320.3 ps on this route, which sign-off would have failed again by 0.3 ps without the slew step.

Sign-off gave SIGNOFF PASS with 28 checks:

.. code-block:: text

   setup/func/SS   0.027236 ns, u_edit_path.edit_path_length[20]$_DFF_P_/QN to _89060__local_1/ENA
   hold/func/FF    0.015001 ns, u_ingest.queue_data[49]$_DFF_P_/QN to u_ingest.queue_data[128]$_DFF_P_/SI
   hold/shift/FF   0.015001 ns, the same path
   hold/func/SS    0.035162 ns; hold/func/TT 0.023796 ns
   port_skew/func/SS/clk_core  0.042746 ns (at most 0.05), u_emit.u_merger.enc_bytes[18]$_DFF_P_/CLK at 0.3653, mean 0.408
   slew/func/TT    48.188 ps (at most 60); 0 of 11383 pins over
   slew/func/SS    0 pins over; worst scan_out_buffer_17/Y 0.2931 ns (at most 0.32)
   drop/VSS        1.9381 % (at most 2.4); drop/VDD 1.6834 %
   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks in the same ``make signoff``: floorplan (53.0% placed), cell mix (SLVT 5.8% of cells), clock tree at SS, TT and FF (at SS mean insertion 408.0 ps, skew 79.0 ps, farthest port register +40.1 ps; at TT register clock-pin slew 48.2 ps at worst), views (8.9 ps functional, 16.4 ps scan at SS), peak power (traffic 78.17 mW, 1.68% and 1.94%; BIST 71.11 mW, 1.50% and 1.76%), scan shift (32 chains, 0 mismatches) and four-state pass; copy limit and idle ratio pass as well:

.. code-block:: text

   simulation: Verilator build 3489 s
   power: idle 0.314 mW, activity of 224442 cell pins from the dump 224189, constant 0, clock rate 253, 189 drivers without parasitics
   power: sustained 19.189 mW, activity of 224442 cell pins from the dump 224189, constant 0, clock rate 253, 189 drivers without parasitics
   idle 0.314 mW, full load 19.189 mW, ratio 1.6% (limit 15%)
   IDLE RATIO PASS

The model's build took 58 min beside the rest of the checks, 111 s under the one-hour limit that failed ``eco12``'s. ``make signoff`` exited 0. ``clean12`` is the present block: ``runs/signoff.csv``, ``runs/worst-paths.rst`` and the pictures come from it.
