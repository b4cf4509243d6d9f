Fourth pass: the ECO's database, one clock pin and a reset hold in shift
========================================================================

This pass starts from the third pass's detailed route (``5_2_detailed.odb``, 0 router violations) and changes only the ECO stage. It closes the three classes that the third pass left open: the routing, DRC and LVS errors of the ECO's database, one register clock pin over the slew limit, and one hold endpoint in shift.

Routing, DRC and LVS errors of the ECO's database
-------------------------------------------------

The third pass's routing check passed on the detailed route and failed on the database that the ECO wrote (21,452 Min_Area markers on M2, V1.M2 enclosure in the DRC deck, five wires missing from the GDS). The ECO's own edits were threshold swaps, which keep footprint and pins. In one OpenROAD session we read ``5_2_detailed.odb``, wrote a DEF, ran the ECO's extraction (``extract_parasitics`` with the platform's rules) and wrote a DEF again:

.. code-block:: text

   before extract_parasitics   84,213,928 bytes of DEF
   after extract_parasitics    46,114,459 bytes of DEF, 1,805,713 diff lines, wires rewritten from the first routed net on
   written database            126.7 MB before, 166.3 MB after

OpenRCX rewrites the wires of the database that it extracts, and the ECO wrote that database. The ECO stage now never extracts in its own session: ``flow/eco_extract.tcl`` extracts the database file in an OpenROAD of its own and writes the SPEF, which the ECO session reads for both corners. Swaps keep every wire, so one extraction serves all of them.

``make final THREADS=8 ECO_HOLD_BUFFERS=0`` with that change alone gave the same ECO figures as the third pass (60 clock swaps, port register +65.3 to +40.0 ps, 5 hold swaps, hold -14.5 to -1.7 ps). ``signoff run signoff/jihlava_psr.toml --out build/signoff/eco4a`` on its GDS: routing, DRC and LVS passed (each failed only on its now stale pending row), with the same slack and clock misses as the third pass. Verdict SIGNOFF FAIL, 24 checks passed.

The clock pin of the root gate's enable flop
--------------------------------------------

The one clock pin over 60 ps at TT (66.1 ps) is ``u_clock_island.gate_enable``. The plan fixes that flop with the root gate beside the clock pin, at (116.3, 1.4) um. The other nine ungated registers of the island were placed around (21 to 35, 8 to 39) um, beside the logic they serve. The tree builder split the ten sinks into two leaves, and one leaf net, from a driver at (57.0, 34.8), reached both (21.4, 7.8) and the enable flop at (116.3, 1.4).

The ECO now measures the register clock-pin slew at TT on its own extraction (``flow/eco_clock_slew.tcl``, a session of its own, since the ECO session loads only SS and FF). It read 66.14 ps on that pin, sign-off's figure to the hundredth, and no other pin over 57 ps (``ECO_CLOCK_SLEW``). With ``ECO_NEW_CELLS = 1`` each such pin is taken off its leaf net and gets a ``BUFx4_ASAP7_75t_SL`` of its own beside it, driven from the net above the leaf, so that its arrival keeps the depth of the tree. That needs routing, which failed (below), so the pin stays open.

Hold on rst_core_n in shift
---------------------------

In shift, the tester drives ``rst_core_n`` as a clocked input (2 ns budget from the mean arrival, minimum 0), and its path into the first stage of the reset synchronizer missed hold by 17.0 ps at FF, 15.1 ps at TT and 14.6 ps at SS (sign-off's shift reports of the run ``eco4a``):

.. code-block:: text

   corner  mean arrival  data at D  clock at CLK  hold time  slack
   SS      364.6         430.2      414.7         20.1       -14.6
   TT      268.7         316.9      308.5         13.5       -15.1
   FF      215.0         252.8      248.5         11.4       -17.0

The data path is the input buffer and its wire. The flop's clock comes 33 ps (FF) to 50 ps (SS) after the mean, at the end of the builder's chain of 13 delay buffers (``BUFx8`` in LVT) in front of the ungated island. The flow repairs hold in func, where this port has no hold check (it only enters the synchronizer there), so no stage of the flow saw this path. Sign-off keeps the hold check on a clocked port in every mode ('signoff help timing', check constrained), so we mend it in the layout, not by an exception.

First try: a delay cell in front of the pin
-------------------------------------------

The ECO put an ``HB4xp67_ASAP7_75t_R`` (34 to 36 ps at FF by its Liberty table) in front of the flop's D pin, and a ``BUFx4_ASAP7_75t_SL`` beside the enable flop, fed from the net above its leaf, for the clock pin. With the one hold buffer that the resizer added in func, that was 3 new cells and 7 nets to route again, after incremental global routing. The detailed router then worked over the whole block and did not converge:

.. code-block:: text

   0th pass  45 min  5,564 violations
   1st pass  46 min  5,507 violations
   2nd pass  stopped after 7 min:
   [ERROR DRT-1231] Pin u_emit.u_merger.u_skid.ring_data\[1\]\[112\]$_DFF_P_/SE does not have access point

The original detailed route of this block took 3 h 30 min to 0 violations. We stopped that approach. The code for new cells stays in ``flow/eco_edits.tcl`` and ``flow/eco.tcl``, switched off by default (``ECO_NEW_CELLS = 0``), and the stage reports the clock pins that it would edit.

Second try: threshold swaps on the island's clock and the reset's data path
---------------------------------------------------------------------------

Swaps keep footprint and pins, so they need no routing. ``flow/eco_clock.tcl`` now swaps every LVT or RVT buffer on the synchronizer's clock path to SLVT (by the Liberty tables about 4.8 ps a buffer at SS and 1.5 ps at FF), and the LVT or SLVT buffers on its data path from the port to RVT (about 3 ps at FF). The island's clock moves earlier with it, so the func setup and hold steps that follow see the new arrivals. ``make final THREADS=8`` gave:

.. code-block:: text

   [INFO FLW-0997] 60 clock cells swapped to SLVT, latest port register m_axis_tkeep[3]$_SDFFCE_PN0P_/CLK at +40.0 ps
   [INFO FLW-0998] Reset synchronizer: 13 clock cells to SLVT, 1 data cells to RVT
   [INFO FLW-0990] After the clock swaps: setup 28.0 ps, hold -14.5 ps
   [INFO FLW-0985] 5 cells swapped to RVT for hold, worst hold slack -1.6 ps
   [INFO FLW-0980] Clock pin u_clock_island.gate_enable$_DFF_P_/CLK at 66.1 ps of slew at the typical corner
   [WARNING FLW-0989] 1 clock pins left over the slew figure (ECO_NEW_CELLS = 0)

The enable flop's clock pin stays at 66.1 ps. No swap reaches it: its leaf driver is already an SLVT ``BUFx8``, the next stronger buffers are wider, and the slew comes from the wire.

Sign-off of release 1.0
-----------------------

``make signoff THREADS=8`` on that build (flow of commit dfb4bf9). Its first step, ``signoff run signoff/jihlava_psr.toml --record``, read the pending list before we had removed the routing, DRC and LVS rows, which this run closed, and gave SIGNOFF FAIL on those three stale rows alone ("nothing fails under the pending row: remove the row"). With them removed, ``signoff run signoff/jihlava_psr.toml --record`` on the same build gave:

.. code-block:: text

   OPEN  slack        62 of 63 items passed
         fail hold/shift/FF: -0.001141 ns (at least 0), rst_core_n to u_clock_island.u_reset_sync.first_stage$_DFF_P_/D; 1 of 25256 endpoints miss
   OPEN  clocks       30 of 33 items passed
         fail slew/func/TT: 66.14 ps (at most 60), u_clock_island.gate_enable$_DFF_P_/CLK; 1 of 11381 pins over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF OPEN jihlava_psr (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +28.0 ps in func and mbist at SS (``u_edit_path.u_matcher.head_depth[1]`` to ``match_depth[53]``), hold +3.3 ps at SS and FF and +2.3 ps at TT in func and mbist (``scan_in[20]``), port registers within 45.5 ps of the mean at SS, static drop 1.54% (VDD) and 1.94% (VSS) at peak, power 77.94 mW at TT. ``runs/worst-paths.rst`` holds the worst setup and hold path of each mode (``python3 scripts/path_excerpts.py``).

The project's own checks in the same ``make signoff``:

.. code-block:: text

   FLOORPLAN CHECK PASSED        utilization 53.0%, 32 chains of 354 to 355 flops
   CELL MIX PASS                 SLVT 6.0% of cells, 4.1% of cell area
   CLOCK TREE CHECK PASSED at SS port registers +40.0 ps at most; 34 pins over 60 ps of slew
   FAIL: clock-pin slew over 60.0 ps at TT   66.1 ps at u_clock_island.gate_enable, 1 of 11379
   CLOCK TREE CHECK PASSED at FF port registers +34.7 ps at most
   VIEWS CHECK PASS              model against block at most 8.5 ps (functional), 14.9 ps (scan)
   PEAK POWER PASS               traffic 77.94 mW against BIST 74.59 mW
   (sign-off ir on the BIST part: FAIL, 2.40% VDD, 2.77% VSS against 2.4%)
   SCAN SHIFT PASS               32 chains, 726 shift cycles, no mismatch
   FOURSTATE PASS
   COPY LIMIT PASS
   IDLE RATIO PASS               idle 0.340 mW, full load 18.951 mW, 1.8%

Insertion delay of ``clk_core`` at SS: mean 391.3 ps, 5% to 95% 370.8 to 409.3 ps, 38.5 ps apart (``make clock-tree``).

Release run
-----------

``signoff run signoff/jihlava_psr.toml --release --out build/signoff/release`` on the same build, with the release bars, under which an open item fails:

.. code-block:: text

   FAIL  slack        62 of 63 items passed
   FAIL  clocks       30 of 33 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF FAIL jihlava_psr (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run with ``runs/signoff.csv``, which the run before it wrote.

What stays open
---------------

- Hold -1.1 ps at FF in shift on ``rst_core_n``. Three tries: no change (third pass, -17.0 ps), a delay cell (the route did not converge), swaps on the clock and data paths (-1.1 ps); the first stage in SLVT as well gave -0.06 ps on a copy of the database (``signoff run ... --only slack -D stage=alt_route``) and is not in the flow. A delay cell in the flow before routing is the next step: the flow's hold repair would need the shift constraints as well as func.
- Clock-pin slew 66.1 ps at TT on the enable flop. The fix belongs in the tree stage: give the enable flop a leaf of its own at the root gate, or keep the island's registers together.
- The BIST part of the peak run drops more than 2.4% at peak on both rails (our own check, ``make power-peak``).
- Hold in func and mbist passes by 2.3 ps at worst.
- The ECO's detailed route over the whole block does not converge from a routed database: 5,564 violations after its first pass, where the original route had none. Why the router treats an unchanged block so is not known. The swaps need no route.
