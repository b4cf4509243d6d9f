Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop
=======================================================================

This pass starts again from the third pass's detailed route (``5_2_detailed.odb``) and changes only the ECO stage. It takes up the two misses that release 1.0 left in ``signoff/pending``, the hold of ``rst_core_n`` in shift and the clock pin of the root gate's enable flop, both of which need a new cell, and it looks for the cause of the BIST part's drop in our own peak check.

The test modes' hold in the ECO
-------------------------------

The ECO session times func alone, at SS and FF, with ``scan_en`` free. Sign-off times shift and mbist too, and at TT as well, one corner at a time. ``flow/eco_mode_hold.tcl`` now times hold in shift and in mbist at FF and at TT on the ECO's own extraction, each in an OpenROAD session of its own with one corner's libraries, and lists the endpoints under ``ECO_HOLD_MARGIN`` (5 ps). ``flow/eco_edits.tcl`` puts a delay cell in front of each such pin, the smallest of ``HB1xp67`` to ``HB4xp67`` (RVT) whose delay at FF covers the deficit with a third to spare, unless func setup through the pin keeps less than ``ECO_SETUP_MARGIN`` plus ``ECO_HOLD_SETUP_GUARD`` (10 + 60 ps). On the swapped block of the ECO (run ``eco6``, below):

.. code-block:: text

   [INFO FLW-0983] Hold 0.5 ps in shift at FF on u_clock_island.u_reset_sync.first_stage$_DFF_P_/D
   [INFO FLW-0983] Hold 3.2 ps in mbist at FF on u_edit_path.edit_parent_ordinal[0]$_DFF_P_/SI
   [INFO FLW-0983] Hold 2.3 ps in mbist at TT on u_edit_path.edit_parent_ordinal[0]$_DFF_P_/SI
   [INFO FLW-0982] BUFx4_ASAP7_75t_SL eco_clock_0 drives u_clock_island.gate_enable$_DFF_P_/CLK from clknet_0_clk_core_regs
   [INFO FLW-0982] HB1xp67_ASAP7_75t_R eco_hold_1 before u_clock_island.u_reset_sync.first_stage$_DFF_P_/D, for 4.5 ps
   [INFO FLW-0982] HB1xp67_ASAP7_75t_R eco_hold_2 before u_edit_path.edit_parent_ordinal[0]$_DFF_P_/SI, for 2.7 ps
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0992] 3 cells new or resized, 7 nets routed again

The shift endpoint reads +0.5 ps here and -1.1 ps in sign-off: the ECO's extraction and sign-off's differ by about 1.6 ps on this path, which the 5 ps margin covers. The mbist endpoint is the one behind sign-off's worst func and mbist hold (+2.3 ps at TT). After the two delay cells the resizer found no func hold endpoint under 5 ps.

The detailed route of the ECO
-----------------------------

With new cells, the stage routes the changed nets again by incremental global routing and then runs the detailed router over the block (``ECO_NEW_CELLS = 1``). In the fourth pass that route gave 5,564 and 5,507 violations after two passes of 45 minutes, and then stopped itself with DRT-1231. In OpenROAD's source (``FlexDR::main``), the router runs its first three passes in an incremental mode when nets come with routing: it routes only the nets without wires and takes the others as they are, so markers on kept wires can only go from the fourth pass on, which may rip up any net. The counts below fit that reading; we did not see a fourth pass. A test session on the release block showed that incremental global routing itself keeps every net's wires (65,457 nets with wires before and after ``global_route -start_incremental`` and ``-end_incremental``, with and without ``-allow_congestion``). The stage now also catches DRT-1231, takes away the wires of every net on the cell named, and runs the router again, at most three times in all.

Run ``eco6``: the ECO stage's code of commit d721a4e (with message numbers that were renumbered since: FLW-0995 below is now FLW-0988) and ``ECO_NEW_CELLS = 1``, 8 threads, in a copy of the build folder, from the third pass's detailed route.

.. code-block:: text

   pin access and track assignment    5 min
   0th pass   53 min   5,531 violations
   1st pass   57 min   5,506 violations
   2nd pass   stopped within ten minutes:
   [ERROR DRT-1231] Pin u_emit.u_merger.u_skid.ring_data\[1\]\[112\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0995] Cell u_emit.u_merger.u_skid.ring_data[1][112]$_DFF_P_ of a pin without access point not found

The router stopped on the same pin, in the same pass, as in the fourth pass. The flop stands at (216.4, 95.3) um, far from the three new cells (at the island's flops near (116, 1) and (33, 39) um, and at ``edit_parent_ordinal[0]`` near (141, 75) um), so no edit touched it. The stage's retry did not run: it looked the cell up with the brackets' escapes taken away, and the database keeps them. The lookup now uses the name as the router prints it; that code has not run yet. At two hours for the first two passes, a retry from the start, and the full route's remaining passes (50 and 27 minutes in the original route), the route does not fit in this pass, so ``ECO_NEW_CELLS`` stays 0 and the two new-cell edits are reported, not made. The clock pin stays open.

Hold on rst_core_n by two more swaps
------------------------------------

Without the delay cell, the fourth pass's trial had the first stage in SLVT and reached -0.06 ps. The rest of the path is already as fast (clock) or as slow (data) as a swap makes it: the input buffer is RVT, and every buffer on the first stage's clock path is SLVT. The tester's input is counted from the clock arrival at the port budgets' reference register, which sits in the gated tree behind the root gate, so a later gated tree delays the data against the first stage's clock. We tried both on copies of the release block's final database, each timed by ``signoff run signoff/jihlava_psr.toml --only slack,clocks -D stage=NAME``:

.. code-block:: text

   copy   first stage  above the root gate          hold, shift FF   worst hold (all)   port registers at SS
   alt5   SLVT         both LVT buffers to RVT      +4.2 ps          +0.4 ps (SS)       52.0 ps, over 50
   alt6   SLVT         the gate's driver to RVT     +2.0 ps          +1.0 ps (SS)       45.5 ps

The worst hold elsewhere is ``scan_in[20]`` into ``u_edit_path.edit_parent_ordinal[0]`` in func and mbist, which the later gated tree costs 2.3 ps (alt6) or 2.9 ps (alt5) at SS. In alt5 the island's ``reset_released`` lies 52 ps before the mean arrival at SS. In alt6 every hold passes and the port registers keep their figure, so ``flow/eco_clock.tcl`` now makes alt6's two swaps after the synchronizer's clock-path swaps: the first stage to SLVT, and the buffer that drives the root gate (``clkbuf_1_0__f_clk_core``) from LVT to RVT. Its hold in shift then rests on 2 ps at FF, with no new cell and no routing.

The BIST part's drop
--------------------

Our own peak check (``make power-peak``, release block) failed on the BIST part: 2.40% on VDD at (194.9, 21.9) um and 2.77% on VSS at (54.9, 127.4) um, against 2.4% at peak, while traffic draws 3.4 mW more and drops 1.54% and 1.94%. We read the per-cell power that the sign-off IR check of each part hands to its solver (``build/signoff/power-bist/ir/VDD.tcl`` and its traffic twin) and the final netlist:

.. code-block:: text

   30 x 30 um around the VDD point   BIST 1.253 mW   traffic 0.282 mW   (4,708 instances)
   30 x 30 um around the VSS point   BIST 7.569 mW   traffic 7.065 mW   (macro pins inside)
   worst VDD point  place9098 (BUFx2)  drives wd_in[47] of u_mem08 and u_mem09
   worst VSS point  place8587 (BUFx5)  drives wd_in[63] of u_mem00 and u_mem02
   one net: u_mem00.test_value -> AND2 _61926_ -> 29 buffers -> 608 gates, each reaching a wd_in within four cells
            buffers 0.184 mW in BIST, 0.000 in traffic; gates 0.383 mW in BIST, 0.047 in traffic

BIST writes the same data value to every macro at once, and synthesis kept one register for it (``u_mem00.test_value``). Its tree and the write-data buffers that it feeds stand at the macros' data pins, where in traffic little toggles, and these points lie between the bump groups. The drop is local to them. It stays open: a denser mesh at the data pins needs a new floorplan, and a data value registered in each wrapper and placed beside it needs an RTL change; neither was tried.

Sign-off of the fifth pass
--------------------------

``make signoff THREADS=8`` on the kept build folder with the flow of commit a54eb6a: the ECO stage and everything after it were rebuilt, from the third pass's detailed route. The ECO's own log:

.. code-block:: text

   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register m_axis_tkeep[3]$_SDFFCE_PN0P_/CLK at +40.0 ps
   [INFO FLW-0998] Reset synchronizer: 13 clock cells to SLVT, 1 data cells to RVT, first stage DFFHQNx1_ASAP7_75t_SL, root gate's driver clkbuf_1_0__f_clk_core to RVT
   [INFO FLW-0990] After the clock swaps: setup 28.0 ps, hold -15.4 ps
   [INFO FLW-0985] 5 cells swapped to RVT for hold, worst hold slack -2.1 ps
   [INFO FLW-0983] Hold 1.6 ps in shift at FF on u_clock_island.u_reset_sync.first_stage$_DFF_P_/D
   [INFO FLW-0983] Hold 2.9 ps in mbist at FF on u_edit_path.edit_parent_ordinal[0]$_DFF_P_/SI
   [INFO FLW-0983] Hold 1.8 ps in mbist at TT on u_edit_path.edit_parent_ordinal[0]$_DFF_P_/SI
   [WARNING FLW-0989] 1 clock pins over the slew figure and 2 test-mode hold endpoints left without new cells (ECO_NEW_CELLS = 0)
   [WARNING FLW-0999] Hold slack -2.1 ps left without buffers (ECO_NEW_CELLS = 0)

The ECO session's -2.1 ps is its own view of func with ``scan_en`` free, on the ``scan_in[20]`` path, which sign-off times with ``scan_en`` held and passes. Its first step, ``signoff run signoff/jihlava_psr.toml --record``, read a pending list with the clocks row alone:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   OPEN  clocks       30 of 33 items passed
         fail slew/func/TT: 66.15 ps (at most 60), u_clock_island.gate_enable$_DFF_P_/CLK; 1 of 11381 pins over
         fail slew/shift/TT: 66.15 ps (at most 60), u_clock_island.gate_enable$_DFF_P_/CLK; 1 of 11381 pins over
         fail slew/mbist/TT: 66.15 ps (at most 60), u_clock_island.gate_enable$_DFF_P_/CLK; 1 of 11354 pins over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: period_ns=1 setup_slack_ns=0.027978 hold_slack_ns=0.001047 ...
   SIGNOFF OPEN jihlava_psr (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +28.0 ps in func and mbist at SS, as before. Hold passes in all three modes at all three corners: +1.0 ps at SS, +1.8 ps at TT and +2.9 ps at FF, each on ``scan_in[20]`` into ``u_edit_path.edit_parent_ordinal[0]``, and ``rst_core_n`` in shift +2.0 ps at FF. Port registers within 45.5 ps of the mean at SS (``patch_wdata[150]``), static drop 1.54% (VDD) and 1.94% (VSS) at peak, power 77.94 mW at TT. ``runs/worst-paths.rst`` holds the worst setup and hold path of each mode.

The project's own checks in the same ``make signoff``:

.. code-block:: text

   FLOORPLAN CHECK PASSED
   CELL MIX PASS                 SLVT 6.0% of cells, 4.1% of cell area
   CLOCK TREE CHECK PASSED at SS port registers +40.5 ps at most; insertion mean 398.1 ps, 5% to 95% 377.6 to 416.2 ps
   FAIL: clock-pin slew over 60.0 ps at TT   66.1 ps at u_clock_island.gate_enable, 1 of 11379
   CLOCK TREE CHECK PASSED at FF port registers +34.9 ps at most
   VIEWS CHECK PASS              model against block at most 8.5 ps (functional), 14.9 ps (scan)
   PEAK POWER PASS               traffic 77.94 mW against BIST 74.59 mW
   (sign-off ir on the BIST part: FAIL, 2.40% VDD, 2.77% VSS against 2.4%)
   SCAN SHIFT PASS
   FOURSTATE PASS
   COPY LIMIT PASS
   IDLE RATIO PASS               idle 0.340 mW, full load 18.951 mW, 1.8%

No ``--release`` run was made on this block: with the clocks row open it fails by design.

What stays open
---------------

- Clock-pin slew 66.1 ps at TT on ``u_clock_island.gate_enable``. Attempts: the ECO's buffer of its own, routed over the whole block, in the fourth pass and in this one (run ``eco6``), both stopped by DRT-1231 in the router's third pass on the same untouched pin; no threshold swap reaches the pin. Those are two runs of one idea, so three different attempts have not been made. The fix that fits the cause is at the tree stage: a leaf of its own for the enable flop at the root gate, which needs the flow from the clock tree on (about five hours, most in detailed routing).
- The BIST part of the peak run drops 2.40% (VDD) and 2.77% (VSS) against 2.4% at peak (our own check); cause above.
- Hold passes by 1.0 ps at worst.
- ``make signoff`` was run over a kept build folder, not from a clean checkout.

