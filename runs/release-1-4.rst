Release 1.4: ERROR_COUNT saturation in metal alone
===================================================

``ERROR_COUNT`` wrapped at 2**32 in release 1.3. Flagged 4 KB messages at their measured interval of 345 cycles wrap it in about 25 minutes at 1.0 GHz, and a wrapped count reads as few errors. Software reads it as a level, so it now stops at 0xFFFF_FFFF, while ``MESSAGE_COUNT`` and ``EDIT_COUNT`` keep wrapping (specification, register table; design review, S7). Release 1.4 makes that change as a block after tape-out would get it: release 1.3's routed block, changed in the metal and via masks alone, on its spare cells.

The RTL of release 1.3 stays in ``rtl/``, and ``make`` still builds release 1.3's block from it. The change is ``eco/error_count_saturation.patch``, which ``scripts/eco_sources.sh`` applies to a copy in ``build/eco/src``. The patched RTL is synthesised on its own (``FLOW_VARIANT`` ``eco``), and that netlist is what sign-off's ``equiv`` holds the changed block to. The layout change is scripted in three steps, run by ``make eco`` on release 1.3's ``6_final.odb`` from the same build:

- ``eco/saturation_patch.py`` maps the all-ones detect onto spare gates near the counter and joins it to the counter's next state,
- ``eco/saturation_route.py`` routes the changed nets alone,
- ``eco/saturation_splice.py`` copies their wires into the routed database, which the flow then finishes again (``6_report``, GDS).

The mapping
-----------

The counter's 32 registers are scan flops with only ``QN``, so the detect starts from the inverted bits: NOR gates whose outputs a NAND3 joins, and OR4s, in the three spare groups nearest the counter, then two NOR3s, one over the three NAND3s and one over the three OR4s. Their product is the all-ones flag. The hub group's ``AOI22`` serves as a NOR2 with both pins of each pair on one bit, which gives exactly 32 inputs. Only the ``NOR3``, ``NOR2``, ``AOI22`` and ``OR4`` of a group take bits, so the two ``AND4``s of each group, which the plan had meant for such a decode, stay unused: on registers with ``QN`` alone they would need an inverter on every bit.

The flag must stop the increment. ``message_error`` enters the counter's next-state cone at three gates; the one that reaches the 30 bits from 2 up is ``OR5`` ``_75555_``, the head of the carry chain, and the other two lie in the logic of bits 0 to 2. The script checks that those gates reach nothing but the 32 counter registers. The head's output is ORed with the flag instead of its input, which is the same function: an ``AO22`` drives the chain's next gate alone, and an ``OAI22`` on inverted inputs (an OR2) its other loads. The two other entry pins take ``message_error``'s inverted copy ORed with the flag (``AND2x2`` and ``OR2x2``). In all 23 spare gates of groups ``g41``, ``g02``, ``g43`` (the hub) and ``g42`` are used, and 61 nets change: the 32 counter outputs, ``message_error``'s, the chain head's output, the four groups' tie nets, and 23 new nets.

Each bit goes to the input whose path to the joining gate is shortest, in the least sum of squares found by pairwise swaps, and the one RVT register among the 32 (``error_count[17]``, slower by about 40 ps) counts twice.

The route
---------

A detailed route of the whole routed block had stopped here with ``DRT-1231`` on nets that no ECO touched, and moves its neighbours' wires. The route step therefore builds a scratch block from the patched database's DEF, turns every held net into a special net with its wires as special wires (65,767 nets, 1,182,539 shapes), so that the router sees only the changed nets, runs a global and a detailed route on M2 to M7, and checks antennas on the new wires. The splice step copies each changed net's wire into the patched database path by path and compares its shapes with the scratch block's. On ``try9`` the detailed route took under a minute: 3 violations after the first pass, none after the second, 0 antenna violations.

Trials on release 1.3's block
-----------------------------

Every trial ran the three steps and the flow's final report on ``rel13``'s routed block, and timed the result at SS with OpenSTA on the flow's extraction (func constraints, propagated clocks). On the base block that script reads +188.9 ps on the path ``message_sent`` to ``error_count[31]``, which is sign-off's figure for it to the tenth.

.. list-table:: Worst setup through the new gates, func at SS
   :header-rows: 1

   * - Trial
     - Mapping
     - Slack (ps)
   * - ``try1``
     - NOR and OR4, two levels of ``AND4x1``, ``OR2`` into ``message_error``'s copy ahead of the chain head
     - -45.3
   * - ``try2``
     - NOR, NAND3 and NOR3 in single stages, ``AO22`` into ``message_error``'s copy
     - -27.4
   * - ``try3``
     - as ``try2``, the chain head's output gated in place of its input
     - -8.1
   * - ``try5``
     - four groups taking bits, the joining gates in the group nearest the entry
     - -28.3
   * - ``try6``
     - as ``try5``, the ``AO22`` driving the chain's next gate alone
     - -7.8
   * - ``try7``
     - as ``try3``, with that split and the squared-length assignment
     - +2.1
   * - ``try8``
     - joining gates in the hub, beside the later half of the flag
     - +8.7
   * - ``try9``
     - bits assigned by their whole path to the joining gate
     - +31.6

``try4`` was stopped after its mapping showed bits 29 to 31 sent to the group 25 um away. The path through the chain that the flag now joins is the counter's longest, and on ``try9`` it runs:

.. code-block:: text

     5   10.3  167.0  153.9  626.1 ^ u_core_regs.error_count[17]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
     1    1.4   53.8   58.0  684.2 v spare_g43_nor2_0/Y (NOR2x1_ASAP7_75t_R)
     1    1.4   42.6   36.7  720.9 ^ spare_g43_nand3_0/Y (NAND3x1_ASAP7_75t_R)
     2    1.1   35.1   33.1  754.0 v spare_g43_nor3_0/Y (NOR3x1_ASAP7_75t_R)
     1    2.3   34.3   58.3  812.2 v spare_g43_ao22_0/Y (AO22x1_ASAP7_75t_R)
     4    3.8   41.6   51.6  863.8 v _75556_/Y (OR4x1_ASAP7_75t_SL)
                               31.6   slack (MET)

The slow ``QN`` of the RVT register is what is left. Its net now also reaches the hub, 11 um away.

A full sign-off before the release
----------------------------------

Run ``e1`` built the mapping of ``try9`` with ``make eco`` (commit 114faa1) on a copy of ``rel13``'s build folder, whose base stages were all up to date, in 5 min 41 s, and ran ``signoff run signoff/jihlava_psr_eco.toml`` on it. Every check passed but three. ``frozen`` passed (no cell added, removed, resized or moved, pins, outline and clock tree as in release 1.3), and so did ``equiv`` against the patched RTL's synthesis, ``rtl``, ``slack``, ``clocks``, ``gatesim``, ``coverage`` and ``mutants``. ``record`` failed because ``runs/signoff.csv`` held no row of the new configuration yet. ``routing`` and ``drc`` failed on the new wires:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 848 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (26.88, 42.29) in jihlava_psr; stock blocks have none
   FAIL  routing      5 of 7 items passed, 924 s
           fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _01422_ and net10393 at 15.114 41.373 um, ...
           fail rules/Corner_Spacing/M3: 8 in .../routing/violations.txt: _01404_ and eco_sat_z0 at 18.747 41.376 um, ...

Every one of the 12 markers lies between a changed net and a held one. The router in the scratch block had ended with no violation: its own check skips corner spacing against the held nets' special wires. The ECO stage therefore checks the spliced database itself, with the router's checker over a box round the changed nets' pins and every net regular, as sign-off's routing check does (``eco/saturation_check.tcl``), and routes again with keep-outs where a marker sits: the held wires near the marker, 10 nm larger, as obstructions in the scratch block. It repeats that up to eight times and fails if a marker is left. On ``e1``'s block the check found the same 12 markers as sign-off. A first try of the keep-outs, the marker itself 15 nm larger, moved the markers by a few nanometres along the same held wires (12, then 2 on the same nets) and once sat on a changed net's pin.

Run ``e2`` repeated ``make eco`` on a copy of ``e1``'s build with the check and the keep-outs (commit 1846525, 15 min 43 s). The rounds left 12, 2, 1 and 0 markers, and the path through the chain kept +32.8 ps on OpenSTA. Sign-off's ``routing``, ``drc``, ``clocks``, ``slack``, ``electrical`` and ``frozen`` then passed on it (``--only``; ``goals`` read no bench or area figure, since those checks were not run).

Our own checks on ``e1`` passed: the spare check with the 23 spares in use and its four bad inputs, the saturation bench on the patched RTL and both netlists and on release 1.3's RTL and routed netlist (which fail), the mask layers (``METAL-ONLY PASS``, M1 to M6 and V1 to V5 changed) and the moved-cell copy that must fail, scan shift, cell mix and the clock tree.

The release build
-----------------

Commit 1846525 was built in a fresh clone with an empty build folder by one ``make signoff THREADS=8`` (run ``rel14``), not stopped: 106 min 26 s, exit 0. An earlier start of commit 114faa1 under the same name was stopped at its global route once ``e1`` had shown the corner-spacing markers. Release 1.3's block was built again from its sources: GDS at 46 min, the detailed route in 17 min 17 s at 14 threads (14,994 markers after the first pass, 0 at the end), and its ECO stage ended at setup +35.0 ps and hold +15.0 ps. The ECO of release 1.4 followed, 23 spare gates in the same four groups, and its check and route rounds left 13, 3, 1 and 0 markers on the changed nets. The changed block's GDS was written at 58 min, and the patched RTL's synthesis a minute later.

.. code-block:: text

   SIGNOFF PASS jihlava_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jihlava_psr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack	max	setup	0	0.032484	u_core_regs.error_count[31]$_SDFFCE_PN0P_/D	u_core_regs.error_count[17]$_SDFFCE_PN0P_/QN
   clocks: port_skew/func/SS/clk_core 0.045659 ns (at most 0.05), idx0_wdata[33]$_DFF_P_/CLK at 0.3784, mean 0.424; 0 of 749 port registers over

The first line is release 1.3's block under its own configuration, the record check among its 29 (against release 1.3's rows of ``runs/signoff.csv``). The second is the changed block under the ECO's configuration with ``--record``, which wrote its rows. The changed block's worst setup path is the new one, through the spares, at +32.5 ps; release 1.3's block from the same build had +34.9 ps on ``edit_valid`` to ``u_slot_control.balance[1]``, and the path that the flag now joins had +189.9 ps there. Hold is +15.0 ps at FF in func, shift and mbist, +23.9 ps at TT and +30.5 ps at SS.

Every one of our own checks passed in the same ``make signoff``, on the changed block: the floorplan check (53.0% without the spares, 53.33% with them), cell mix (5.7% SLVT), the spare check (23 spares in use, each on the nets that the ECO's mapping names, every spare where the insertion put it, every register within 28.2 um of a group as inserted, and within 40.1 um of a group with no cell in use, 70 registers beyond 30 um) and its four bad inputs, the saturation bench on the patched RTL, its synthesis and the changed block's netlist, and on release 1.3's RTL and routed netlist, which fail as they must (``ERROR_COUNT reads 00000002, expected ffffffff``), the mask layers and their bad input, the clock tree (port registers -45.7 ps at SS, SRAM clock-pin slew 42.4 to 47.2 ps at TT), views (9.0 ps and 13.5 ps at SS), peak power (traffic 78.30 mW, BIST 71.29 mW with 1.50% and 1.91% of drop), scan shift, four-state and copy limit on the patched RTL, and idle ratio (1.7%). ``make release`` on the same build gave SIGNOFF PASS with 30 checks, ``frozen`` and the record check among them.

``make notes RUN=rel14 BUILT=1846525`` wrote the notes' tables, the drop map and the spare map from that build; the spare map now marks the 23 spares in use in red. They were committed as a172a3f, which changes no stage input. ``make package RUN=rel14 BUILT=1846525`` at that commit collected 39 files (``runs/release-1.4.manifest``); ``make check-package`` passed on them, and ``make package-fault`` was caught. A first ``make release`` beside ``make notes`` in the same build stopped at once on a stamp file that both rewrote, and was run again alone.

What changed, and what did not
------------------------------

Sign-off's ``frozen`` check compares the changed block with release 1.3's routed database from the same build, and keeps placement, base layers, pins, pin order, outline and clock tree:

.. list-table:: The change against release 1.3's block (run ``rel14``)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized, moved (``frozen``; goals of 0)
     - 0, 0, 0, 0
   * - Nets rerouted (``frozen``)
     - 61: the 32 counter outputs, ``message_error``'s, the chain head's output, the four groups' tie nets and 23 new nets
   * - Spare gates in use
     - 23 of 810 gates, in groups ``g41``, ``g02``, ``g43`` and ``g42``
   * - Mask layers that differ between the two GDS files (``make gds-layers``)
     - M1, M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5; every base layer, V0 and M7 to M9 the same
   * - Wire length (sign-off)
     - 504,170 um against 503,772 um
   * - Setup at SS, func and mbist; hold at FF
     - +32.5 ps against +34.9 ps; +15.0 ps on both
   * - Power at peak (traffic, TT), static drop
     - 78.30 mW on both; 1.56% VDD and 1.98% VSS on both

The mask layers come from ``scripts/gds_layers.py``, which compares the two GDS files layer by layer, with a flat XOR in tiles and the labels apart, names each layer from the kit's layer map, and fails with ``--metal-only`` if any layer other than M1 to M9 and V0 to V8 differs. ``make gds-layers-fault`` shows it failing on a copy of release 1.3's GDS with one cell moved by a site (13 base layers named). A metal-only ECO of this block is therefore ordered as eleven masks, M1 to M6 and V1 to V5.

Why M1 differs
--------------

The router's layers are M2 to M7, yet M1 differs between the two GDS files. Every M1 difference is the M1 pad of a ``VIA12`` (M1 to M2) at a standard-cell pin of one of the 61 rerouted nets; nothing else on M1 changed. This was measured after the release, on run ``rel14``'s two GDS files and databases, with KLayout's XOR and by reading the vias and pins of both databases in OpenROAD (scripts run by hand, not kept in the project):

- The flat M1 XOR holds 95 polygons, 15,970 nm2 in all: 43 only in release 1.3's GDS and 52 only in release 1.4's. They are the parts of a via's 18 x 22 nm M1 pad that lie outside the pin shape, mostly 18 x 11 nm (66) and 18 x 2 nm (16). M1's pin shapes and V0 are the same in both files.
- The top cell holds 162 ``VIA12`` instances only in release 1.3's GDS and 186 only in release 1.4's, all on the 61 nets. With those 348 vias taken out of both layouts, the M1, M1 pin and V1 XORs are empty. No cell definition differs, no standard, filler or tap cell moved, and neither database has an M1 wire or patch.
- Why they moved: the ECO destroys the whole wire of each changed net and routes it again, the counter nets and the four groups' tie nets included, and the router reaches each M1 pin through a new ``VIA12``. 50 of the 95 polygons come from the change itself (23 used spares' outputs got their first via, and 37 used spare inputs and 2 existing gate inputs got a via at a new point). The other 45 come from rerouting whole nets: 123 pins kept their net but got their via at a new point, among them 60 inputs of spares that the ECO did not use, on the rerouted tie nets. Release 1.4 thus changes M1 and V1 at unused spares too.
- All 348 vias lie between x 13.3 and 39.3 um and y 32.0 and 45.6 um, at groups ``g41``, ``g43``, ``g42`` and ``g02`` and the counter's cells. No DRC was run on the new pads beyond sign-off's, which passed on its 77 windows, the changed area among them.

Not checked
-----------

- The scan coverage of the new gates is not measured. They sit between scan flops, so the chains reach them, but no pattern set was run.
- The bench's preset of the counters is a force on the registers (their D pins on the netlists), so the climb to the top by real increments is not run; that takes 2**32 messages.
- The trials' figures come from OpenSTA on the flow's extraction, not from sign-off; sign-off judged ``e1``, ``e2`` (in part) and the release build.
- DRC runs on 77 of the die's 384 windows. They include the changed area, where ``e1``'s markers were found.
