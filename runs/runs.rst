Runs
====

Every figure comes from the run named in its row, and the last column names the run record by its title. Setup and hold are the func mode at SS with placement parasitics, or global-route parasitics from global route on, unless the row says otherwise. Cell area counts standard cells, without taps, fill and macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth, PARSER_LANES = 2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,237
     - Parser lanes from the first synthesis counts
   * - synth, PARSER_LANES = 1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,911
     - Parser lanes from the first synthesis counts
   * - synth, PARSER_LANES = 3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,644
     - Parser lanes from the first synthesis counts
   * - place, PARSER_LANES = 1
     - detailed placement
     - +15.4
     - 0
     - ideal clocks
     - not routed
     - -
     - 8,036
     - Trial placement at 1.0 GHz
   * - cts trial, PARSER_LANES = 2
     - clock tree
     - -108
     - -
     - -126
     - not routed
     - -
     - +5.5% hold buffers
     - Trial placement at 1.0 GHz
   * - place, derived outline (flow of fd446bb)
     - detailed placement
     - -
     - -
     - ideal clocks
     - not routed
     - -
     - 8,035
     - Clock tree and hold
   * - clock tree, chains reordered, ICGx4 root
     - clock tree
     - +1.4
     - 0
     - +5.0
     - not routed
     - -
     - 8,666
     - Clock tree and hold
   * - global route
     - global route
     - +0.75
     - 0
     - +5.0
     - 0
     - -
     - 8,691
     - Clock tree and hold
   * - detailed route and sign-off, extracted
     - GDS
     - -37.7
     - -920
     - -11.0 at FF (-412 in shift before the constraint fix)
     - 0
     - 0 from the router; the sign-off deck judged none on its 77 sampled windows
     - 8,691
     - First full sign-off run
   * - second pass: denser grid, repair margins, clock tree
     - clock tree
     - +30.1
     - 0
     - -3.0 (one endpoint)
     - not routed
     - -
     - -
     - Second pass: denser grid and repair margins
   * - second pass: global route
     - global route
     - +30.1
     - 0
     - +15.0
     - 0
     - -
     - -
     - Second pass: denser grid and repair margins
   * - second pass: detailed route, stopped
     - detailed route, seventh pass
     - -
     - -
     - -
     - 0
     - 10 router violations left
     - -
     - Second pass: denser grid and repair margins
   * - third pass: builder's tree, wire repair after it (trial)
     - clock tree
     - +30.4
     - 0
     - +15.0
     - not routed
     - -
     - -
     - Third pass: split fanout, local clock gates and an ECO stage
   * - third pass: local clock gates, no wire repair after the tree
     - clock tree
     - +30.1
     - 0
     - +15.0
     - not routed
     - -
     - -
     - Third pass: split fanout, local clock gates and an ECO stage
   * - third pass: local gates, wire buffers upsized (stopped before detailed routing)
     - global route
     - +30.3
     - 0
     - +15.0
     - 0
     - -
     - -
     - Third pass: split fanout, local clock gates and an ECO stage
   * - third pass: global route (committed flow)
     - global route
     - +30.5
     - 0
     - +15.0
     - 0
     - -
     - -
     - Third pass: split fanout, local clock gates and an ECO stage
   * - third pass: detailed route
     - detailed route
     - +27.9 (extracted)
     - 0
     - -14.5 (extracted)
     - 0
     - 0 router violations after 3 h 30 min
     - -
     - Third pass: split fanout, local clock gates and an ECO stage
   * - third pass: ECO by swaps, sign-off
     - GDS
     - +28.0 (sign-off, all modes)
     - 0
     - -17.0 (sign-off, shift, FF)
     - 0
     - Min_Area, V1.M2 enclosure and 5 missing wires on the ECO's database
     - -
     - Third pass: split fanout, local clock gates and an ECO stage
   * - fourth pass: ECO with its extraction apart
     - GDS
     - +28.0 (sign-off, all modes)
     - 0
     - -17.0 (sign-off, shift, FF)
     - 0
     - routing, DRC and LVS pass
     - -
     - Fourth pass: the ECO's database, one clock pin and a reset hold in shift
   * - fourth pass: ECO with new cells, detailed route stopped
     - ECO, third pass of detailed routing
     - -
     - -
     - -
     - 0
     - 5,564 and 5,507 after two passes, then DRT-1231
     - -
     - Fourth pass: the ECO's database, one clock pin and a reset hold in shift
   * - fourth pass: synchronizer clock and data swaps (committed)
     - GDS
     - +28.0 (sign-off, all modes)
     - 0
     - -1.1 (sign-off, shift, FF)
     - 0
     - routing, DRC and LVS pass
     - -
     - Fourth pass: the ECO's database, one clock pin and a reset hold in shift
   * - fourth pass: as above, first stage in SLVT (trial on a copy)
     - ECO
     - +28.0 (sign-off, all modes)
     - 0
     - -0.06 (sign-off, shift, FF)
     - -
     - -
     - -
     - Fourth pass: the ECO's database, one clock pin and a reset hold in shift
   * - fifth pass: ECO with new cells (run eco6, copy of the build folder)
     - ECO, third pass of detailed routing
     - -
     - -
     - -
     - -
     - 5,531 and 5,506 after two passes, then DRT-1231 on the same pin as the fourth pass
     - -
     - Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop
   * - fifth pass: first stage SLVT, both buffers above the root gate RVT (alt5, trial on a copy)
     - ECO
     - +28.0 (sign-off, all modes)
     - 0
     - +0.4 (sign-off, func, SS); port registers 52.0 ps at SS, over 50
     - -
     - -
     - -
     - Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop
   * - fifth pass: first stage SLVT, the root gate's driver RVT (alt6, trial on a copy)
     - ECO
     - +28.0 (sign-off, all modes)
     - 0
     - +1.0 (sign-off, func, SS); shift at FF +2.0
     - -
     - -
     - -
     - Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop
   * - fifth pass: alt6's swaps in the ECO stage (committed)
     - GDS
     - +28.0 (sign-off, all modes)
     - 0
     - +1.0 (sign-off, func, mbist and shift, SS); shift at FF +2.0
     - -
     - routing, DRC and LVS pass
     - -
     - Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop
   * - sixth pass: buffer for every register clock pin past 40 um from its leaf driver (stopped)
     - global route, stopped in its first minute
     - -
     - -
     - -
     - -
     - -
     - -
     - Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
   * - sixth pass: buffer for the one far pin over 70 ps at SS, global route (committed flow, fresh clone)
     - global route
     - +30.2
     - 0
     - +15.0
     - 0
     - -
     - -
     - Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
   * - sixth pass: detailed route
     - detailed route
     - -
     - -
     - -
     - 0
     - 0 router violations after 4 h 49 min
     - -
     - Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
   * - sixth pass: ECO by swaps
     - ECO
     - +31.0 (ECO extraction)
     - 0
     - +6.3 (ECO extraction, func)
     - 0
     - -
     - -
     - Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
   * - sixth pass: sign-off (SIGNOFF PASS)
     - GDS
     - +31.0 (sign-off, func and mbist)
     - 0
     - +1.8 (sign-off, shift, FF); func +6.6 at FF
     - -
     - routing, DRC and LVS pass; clock-pin slew 50.6 ps at TT
     - -
     - Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone
   * - seventh pass: global route (9cb2b49, one uninterrupted make signoff from a clean checkout)
     - global route
     - +30.2
     - 0
     - +15.0
     - 0
     - -
     - -
     - Seventh pass: one uninterrupted make signoff from a clean checkout
   * - seventh pass: detailed route
     - detailed route
     - -
     - -
     - -
     - 0
     - 0 router violations after 4 h 48 min
     - -
     - Seventh pass: one uninterrupted make signoff from a clean checkout
   * - seventh pass: ECO by swaps
     - ECO
     - +29.8 (ECO extraction)
     - 0
     - +5.1 (ECO extraction, func)
     - 0
     - -
     - -
     - Seventh pass: one uninterrupted make signoff from a clean checkout
   * - seventh pass: sign-off (SIGNOFF PASS, 28 checks)
     - GDS
     - +29.8 (sign-off, func and mbist)
     - 0
     - +1.3 (sign-off, shift, FF); func +5.2 at FF
     - -
     - routing, DRC and LVS pass; clock-pin slew 49.6 ps at TT
     - -
     - Seventh pass: one uninterrupted make signoff from a clean checkout
   * - route8-m28: route-stage hold repair to 28 ps (seventh pass's clock tree)
     - global route, stopped in hold repair
     - -
     - -
     - +15.7 after 560 of about 8,265 endpoints
     - -
     - -
     - -
     - Eighth pass: hold margin, detailed-route time and the BIST data lines
   * - route8: layer adjustments and the reset input's hold, global route
     - global route
     - +30.1
     - 0
     - +15.0
     - 0
     - -
     - -
     - Eighth pass: hold margin, detailed-route time and the BIST data lines
   * - route8: detailed route
     - detailed route, stopped in its second pass
     - -
     - -
     - -
     - 0
     - 18,317 router violations after the first pass (58 min 26 s)
     - -
     - Eighth pass: hold margin, detailed-route time and the BIST data lines
   * - eco-hold: ECO hold swaps to 15 ps (seventh pass's detailed route)
     - ECO
     - +29.8 (ECO extraction)
     - 0
     - 273 RVT swaps; mbist +12.9 at FF (ECO session)
     - 0
     - -
     - -
     - Eighth pass: hold margin, detailed-route time and the BIST data lines
   * - eco-hold: sign-off (SIGNOFF PASS)
     - GDS
     - +29.8 (sign-off, func and mbist)
     - 0
     - +1.5 (sign-off, shift, FF); func and mbist +12.9 at FF
     - -
     - routing, DRC and LVS pass; clock-pin slew 49.6 ps at TT
     - -
     - Eighth pass: hold margin, detailed-route time and the BIST data lines
   * - BIST data lines and route-stage hooks (ff9bb5b), global route
     - global route
     - +30.5
     - 0
     - +15.0
     - 0
     - -
     - -
     - Eighth pass: hold margin, detailed-route time and the BIST data lines
   * - route9: port budgets and clock-gate nets on the default rule, global route (31475b6)
     - global route
     - +31.3
     - 0
     - +15.0 (311 hold buffers)
     - 0
     - -
     - -
     - Ninth pass: the detailed router's time, port budgets and the last commit routed
   * - route9: detailed route, 14 threads
     - detailed route
     - -
     - -
     - -
     - 0
     - 0 router violations after 6 passes (28 min 19 s; seventh pass 4 h 40 min)
     - -
     - Ninth pass: the detailed router's time, port budgets and the last commit routed
   * - route9: ECO swaps, sign-off (SIGNOFF FAIL: clocks, coverage)
     - GDS
     - +22.0 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; clock-pin slew 78.8 ps at TT; port register 52.1 ps early at SS
     - -
     - Ninth pass: the detailed router's time, port budgets and the last commit routed
   * - eco9: ECO with new cells on route9
     - ECO, stopped in its detailed route
     - -
     - -
     - -
     - -
     - DRT-1231 on an untouched cell in the first attempt; second attempt converging when stopped
     - -
     - Ninth pass: the detailed router's time, port budgets and the last commit routed
   * - eco10: ECO with new cells and the new clock steps on route9
     - ECO, its detailed route, extraction
     - +22.0 (ECO session)
     - -
     - -4.6 (extracted, mbist at FF)
     - 35
     - DRT-1231 again, routed once more; 35 violations after 23 min (trunk-rule nets against rails on M1 and M2, M4 shorts)
     - -
     - Ninth pass: the detailed router's time, port budgets and the last commit routed
   * - eco11: ECO without new cells on route9 (commit 4fa778a)
     - final stage, lost when the machine stopped
     - +22.0 (ECO session)
     - -
     - +15.0 (ECO session)
     - -
     - result and build folder lost
     - -
     - Ninth pass: the detailed router's time, port budgets and the last commit routed
   * - main10: commit 91bf8e3 from an empty build folder, global route
     - global route
     - +31.5
     - 0
     - +15.0
     - 0
     - -
     - -
     - Tenth pass: the last commit from an empty build folder
   * - main10: detailed route, 14 threads
     - detailed route
     - -
     - -
     - -
     - 0
     - 0 router violations after 8 passes (21 min 50 s)
     - -
     - Tenth pass: the last commit from an empty build folder
   * - main10: ECO swaps, sign-off (SIGNOFF FAIL: electrical)
     - GDS
     - +28.4 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; one scan input at 322.5 ps of slew at SS (limit 320)
     - 9,828
     - Tenth pass: the last commit from an empty build folder
   * - eco12: ECO with the slew step on main10's detailed route, sign-off (SIGNOFF PASS)
     - GDS
     - +28.4 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; worst data slew 292.4 ps at SS
     - 9,828
     - Tenth pass: the last commit from an empty build folder
   * - clean12: commit 2a7f867 from an empty build folder, make signoff (SIGNOFF PASS)
     - GDS
     - +27.2 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; detailed route 0 violations after 6 passes (25 min); worst data slew 293.1 ps at SS
     - 9,828
     - Tenth pass: the last commit from an empty build folder
   * - rel11: commit d7f82d5 in a fresh clone from an empty build folder, make signoff (SIGNOFF PASS)
     - GDS
     - +25.7 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations after 5 passes (18 min 37 s); worst data slew 293.8 ps at SS
     - 9,828
     - Release 1.1: one make signoff from an empty build folder
   * - rel11, release bars: signoff --release on the same build (SIGNOFF PASS, 29 checks)
     - sign-off
     - +25.7 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; record check within 2% of runs/signoff.csv
     - 9,828
     - Release 1.1: one make signoff from an empty build folder
   * - s18a: the SRAM clock pins left on the core net through the tree step (probe)
     - clock tree
     - +31.3
     - -
     - +14.6 (FF)
     - not routed
     - -
     - -
     - Release 1.2: SRAM clock pins as sinks of the tree
   * - s18: a BUFx4 beside each SRAM clock pin before the tree, signoff --only timing
     - GDS
     - +19.5 (sign-off, func and mbist)
     - 0
     - +11.9 (sign-off, FF, every mode)
     - 0 (global route)
     - not run; detailed route 0 violations (15,122 after the first pass)
     - 9,785
     - Release 1.2: SRAM clock pins as sinks of the tree
   * - s18, second ECO: clock-side hold swaps, make signoff-checks (SIGNOFF PASS)
     - GDS
     - +19.5 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; worst data slew 299.1 ps at SS
     - 9,785
     - Release 1.2: SRAM clock pins as sinks of the tree
   * - rel12: commit 8309e2c in a fresh clone from an empty build folder, make signoff (SIGNOFF PASS)
     - GDS
     - +15.4 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations (14,947 after the first pass, 24 min 51 s); worst data slew 300.0 ps at SS
     - 9,785
     - Release 1.2: SRAM clock pins as sinks of the tree
   * - rel12, release bars: signoff --release on the same build (SIGNOFF PASS, 29 checks)
     - sign-off
     - +15.4 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; record check against runs/signoff.csv
     - 9,785
     - Release 1.2: SRAM clock pins as sinks of the tree
   * - s19: spares inserted after global placement, in a build folder kept from s18, make signoff
     - GDS
     - +26.7 (sign-off, func and mbist)
     - 0
     - +14.5 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations (15,037 after the first pass, 22 min 30 s); SIGNOFF FAIL on port registers, 50.3 ps at SS
     - 9,908 (9,807 without the spares)
     - Release 1.3: spare cells
   * - s19e: the ECO stage changed (lockup latches, next hold endpoint, sign-off's port registers) on s19's detailed route, signoff --only clocks,slack
     - GDS
     - +33.1 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - port registers 45.8 ps at SS (sign-off clocks pass)
     - 9,908
     - Release 1.3: spare cells
   * - rel13: commit f6fb7b2 in a fresh clone from an empty build folder, make signoff (SIGNOFF PASS)
     - GDS
     - +30.3 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations (14,768 after the first pass, 20 min 32 s); worst data slew 292.7 ps at SS
     - 9,908 (9,807 without the spares)
     - Release 1.3: spare cells
   * - rel13, release bars: signoff --release on the same build (SIGNOFF PASS, 29 checks)
     - sign-off
     - +30.3 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; record check against runs/signoff.csv
     - 9,908
     - Release 1.3: spare cells
   * - try1: ECO trial on rel13's routed block, NOR and OR4, two levels of AND4, OR2 ahead of the chain head
     - final report (ECO stage by hand)
     - -45.3 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try2: ECO trial on rel13's routed block, NOR, NAND3, NOR3, AO22 ahead of the chain head
     - final report (ECO stage by hand)
     - -27.4 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try3: ECO trial on rel13's routed block, as try2, the chain head's output gated
     - final report (ECO stage by hand)
     - -8.1 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try5: ECO trial on rel13's routed block, four groups taking bits, joining gates nearest the entry
     - final report (ECO stage by hand)
     - -28.3 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try6: ECO trial on rel13's routed block, as try5, the AO22 on the chain's next gate alone
     - final report (ECO stage by hand)
     - -7.8 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try7: ECO trial on rel13's routed block, as try3 with that split, squared-length assignment
     - final report (ECO stage by hand)
     - +2.1 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try8: ECO trial on rel13's routed block, joining gates in the hub
     - final report (ECO stage by hand)
     - +8.7 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - try9: ECO trial on rel13's routed block, bits assigned by their whole path
     - final report (ECO stage by hand)
     - +31.6 (OpenSTA on the flow's extraction, worst path through the new gates, func at SS)
     - -
     - -
     - -
     - scratch detailed route 0 violations; corner spacing not checked
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - e1: make eco of commit 114faa1 on a copy of rel13's build, then signoff run of the ECO's configuration (SIGNOFF FAIL)
     - GDS, sign-off
     - +30.3 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing and DRC fail: 12 corner-spacing markers (M2, M3) on the new wires; record without rows; frozen, equiv, rtl, slack, clocks pass
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - e2: the same with the ECO stage's check and keep-out rounds (12, 2, 1, 0 markers)
     - GDS, sign-off of routing, drc, slack, clocks, electrical, frozen, goals
     - +30.3 (sign-off, func and mbist)
     - -
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing and DRC pass (sign-off); clocks, slack, electrical and frozen pass; 61 nets rerouted
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - rel14: commit 1846525 in a fresh clone from an empty build folder, make signoff (SIGNOFF PASS on both blocks)
     - GDS of release 1.3's block and of the changed block
     - +32.5 (sign-off, func and mbist, changed block); +34.9 (release 1.3's block)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations (14,994 after the first pass, 17 min 17 s); ECO rounds 13, 3, 1, 0 markers; frozen: 0 cells added, removed, resized or moved, 61 nets rerouted
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - rel14, release bars: signoff --release of the ECO's configuration on the same build (SIGNOFF PASS, 30 checks)
     - sign-off
     - +32.5 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - -
     - routing, DRC and LVS pass; frozen and the record check pass
     - 9,908
     - Release 1.4: ERROR_COUNT saturation in metal alone
   * - gap: release 1.3's routed block of rel14 timed against the grade's func constraints (0.909 ns), sign-off's SS extraction
     - timing only
     - -53.4 (239 failing endpoints)
     - -
     - -
     - -
     - -
     - -
     - Speed grade 1100: the gap on the 1.0 GHz block
   * - g1: speed grade 1100, release 1.3's hooks and settings with the grade's SDC and release 1.4's RTL
     - global route
     - -68.2 at placement (ideal clocks, before repair); +4.6 at the tree step; +7.0 at global route (estimates, scripts/timing_groups.tcl)
     - -
     - 15.0 (flow, tree step)
     - 0
     - -
     - -
     - Speed grade 1100: the first grade blocks
   * - g2: g1 with the schema table's clock buffer a BUFx12 and port leaves delayed from 15 ps early
     - GDS, sign-off (28 checks pass, record fails for want of a row)
     - +11.0 (sign-off, func and mbist); -0.4 at global route (estimates)
     - 0
     - +14.2 (sign-off, FF; under the 15 ps margin)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations (14,767 after the first pass, 18 min 32 s); port window 43.16 ps (limit 45.45)
     - 9,832
     - Speed grade 1100: the first grade blocks
   * - g3: g2's detailed route with the ECO's shared early-leaf swaps and SRAM clock pins in the hold step
     - GDS, sign-off (SIGNOFF PASS, 28 checks)
     - +11.1 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; port window 28.9 ps at SS
     - 9,832
     - Speed grade 1100: the first grade blocks
   * - g4: commit a813795 in a fresh clone from an empty build folder, make grade-final then make -j3 grade-signoff (SIGNOFF PASS, and 29 checks under the release bars)
     - GDS, sign-off, the grade's own checks and idle ratio
     - +12.9 (sign-off, func and mbist)
     - 0
     - +15.0 (sign-off, FF, every mode)
     - 0 (global route)
     - routing, DRC and LVS pass; detailed route 0 violations (14,704 after the first pass, 18 min 42 s); port window 28.3 ps at SS
     - 9,832
     - Speed grade 1100: the first grade blocks
