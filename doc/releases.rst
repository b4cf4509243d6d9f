Jihlava-PSR releases
====================

A release is a block built by one uninterrupted ``make signoff`` from an empty build folder in a fresh clone, judged by ``signoff run signoff/jihlava_psr.toml --release`` on that build (``signoff/jihlava_psr_eco.toml`` from release 1.4 on, which judges the block changed by the ECO), and handed off as the package that ``make package`` collects from it. Git tags do not travel with the repository, so each release is recorded here by its commits.

Release 1.4
-----------

Release 1.4 is signed off under the release bars. It is release 1.3's block with ``ERROR_COUNT`` held at 0xFFFF_FFFF, changed in the metal and via masks alone on 23 spare gates of groups ``g02``, ``g41``, ``g43`` and ``g42`` (specification, register table; design review, S7). ``MESSAGE_COUNT`` and ``EDIT_COUNT`` keep wrapping. The RTL of release 1.3 stays in ``rtl/``, and the change is the patch in ``eco/``, applied to a copy. One ``make signoff`` builds release 1.3's block from its sources and then the ECO stage on it, and judges both (run record "Release 1.4: ERROR_COUNT saturation in metal alone").

.. list-table:: Release 1.4
   :header-rows: 1

   * - Item
     - Value
   * - Block built from
     - commit 1846525 (RTL, constraints, flow and ECO), in a fresh clone with an empty build folder; release 1.3's block from ``rtl/`` and the flow, then the ECO of ``eco/`` on it
   * - Release commit
     - a172a3f, which adds the notes generated from that build to the same sources; the package was collected at this commit
   * - Build
     - ``make signoff THREADS=8`` (``ROUTE_THREADS`` 14), 106 min 26 s, exit 0
   * - Sign-off
     - changed block, ``signoff/jihlava_psr_eco.toml``: ``--record`` SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 30 checks, ``frozen`` and the record check among them; not applicable: antenna, rebuilt, levels, faults. Release 1.3's block from the same build, ``signoff/jihlava_psr.toml``: SIGNOFF PASS, 29 checks
   * - The change (``frozen``)
     - cells added 0, removed 0, resized 0, moved 0; 61 nets rerouted; placement, base layers, pins, pin order, outline and clock tree as in release 1.3's routed database from the same build
   * - Mask layers that differ from release 1.3's GDS
     - M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5 (``make gds-layers``, metal-only check passes)
   * - Our own checks
     - all pass in the same ``make signoff``: floorplan, cell mix, spare cells in use and their four bad inputs, clock tree, views, peak power, scan shift, saturation bench and its bad inputs, mask layers and their bad input, four-state, copy limit, idle ratio
   * - Hand-off package
     - ``make package RUN=rel14 BUILT=1846525`` at commit a172a3f: 39 files, the spare map with the spares in use among them, and a manifest copied to ``runs/release-1.4.manifest``; ``make check-package`` passes on it, and fails on a copy with one pin of the abstract moved (``make package-fault``)

.. list-table:: Figures of release 1.4
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.3
   * - ``ERROR_COUNT`` at its top (our own saturation bench)
     - held at 0xFFFF_FFFF, ``MESSAGE_COUNT`` and ``EDIT_COUNT`` wrap
     - held, on the ECO's RTL, its synthesis and the changed block's netlist
     - wraps (the bench fails)
   * - Setup in func and mbist at SS
     - no violation
     - +32.5 ps, on the new path through the spares
     - +30.3 ps (+34.9 ps on its rebuild in ``rel14``)
   * - Hold in func, shift and mbist
     - no violation, 15 ps of margin asked for
     - +15.0 ps at FF in every mode, +23.9 ps at TT, +30.5 ps at SS
     - +15.0, +17.6, +17.9 ps
   * - Port registers from the mean clock arrival
     - 50 ps
     - 45.7 ps at SS, 31.5 ps at TT
     - 46.3 and 32.0 ps
   * - Register clock-pin slew at TT
     - 60 ps
     - 28.6 ps
     - 28.4 ps
   * - Spare cells (our own check)
     - every register within 30 um of a group
     - 28.2 um as inserted; 23 spares in use, 70 registers beyond 30 um of a group with no cell in use
     - 28.2 um, none in use
   * - Static IR drop at peak
     - 2.4% (3% at 1.25 times peak)
     - 1.56% VDD, 1.98% VSS; BIST part 1.50% and 1.91%
     - the same
   * - Power at peak, TT (estimate)
     - the larger of traffic and BIST
     - traffic 78.30 mW, BIST 71.29 mW
     - 78.31 and 71.29 mW
   * - Idle to full-load cell power
     - 15%
     - 1.7%
     - 1.7%
   * - Models against the block
     - 10 ps functional, 30 ps scan
     - 9.0 ps and 13.5 ps at SS
     - 9.0 and 13.5 ps

The release 1.3 figures of setup and hold at TT and SS are those of ``rel13``. Its rebuild in ``rel14`` gave +34.9 ps of setup, and hold of +23.9 ps at TT and +30.4 ps at SS, since the detailed router is not repeatable here. The change costs 2.4 ps of setup against that rebuild, and holds the rest.

What stays open in release 1.4:

- The bench presets the counters by a force on their registers, so the climb to the top by real increments is not run. The scan coverage of the new gates is not measured.
- 70 registers near the core registers now lie beyond 30 um of a group with every spare free (40.1 um at worst).
- The ECO stage's route relies on its own check of the spliced block and on routing rounds round the markers, because the router in the scratch block does not judge corner spacing against the held wires.
- Nothing trims the SRAM clock arrival, and the detailed router is not repeatable at a fixed thread count (README, Open items).
- DRC is sampled on 77 of 384 windows. ASAP7 has no LVS deck and no antenna rules. The SRAM views are typical only, so every path, power figure and drop that involves a macro is an estimate.

Release 1.3
-----------

Release 1.3 was signed off under the release bars, and release 1.4 is made from its routed block. It adds 900 spare cells in 45 groups, inserted by the flow after global placement, so that a functional fix after tape-out can be made in metal alone (plan, Spare cells). The RTL, the outline and the die-area goal are those of release 1.2. The ECO stage now holds the scan chains' end registers to the mean clock arrival as sign-off does and swaps lockup latches for hold. Its hand-off tables, package manifest and pictures all come from one build, run ``rel13`` (run record "Release 1.3: spare cells").

.. list-table:: Release 1.3
   :header-rows: 1

   * - Item
     - Value
   * - Block built from
     - commit f6fb7b2 (RTL, constraints and flow), in a fresh clone with an empty build folder
   * - Release commit
     - 318b85c, which adds the notes generated from that build to the same RTL, constraints and flow; the package was collected at this commit
   * - Build
     - ``make signoff THREADS=8`` (``ROUTE_THREADS`` 14), 107 min 20 s, exit 0, with CI and a sign-off check of run ``s19e`` beside its first hour
   * - Sign-off
     - ``--record``: SIGNOFF PASS, 28 checks; ``--release``: SIGNOFF PASS, 29 checks, the record check among them; not applicable: frozen, antenna, rebuilt, levels, faults
   * - Our own checks
     - all pass in the same ``make signoff``: floorplan, cell mix, spare cells and their two bad inputs, clock tree (now over sign-off's set of port registers), views, peak power, scan shift, four-state, copy limit, idle ratio
   * - Hand-off package
     - ``make package RUN=rel13 BUILT=f6fb7b2`` at commit 318b85c: 39 files (those of release 1.2, the spare map and the spare tables of the integration and power notes) and a manifest of each file's size and SHA-256, copied to ``runs/release-1.3.manifest``; ``make check-package`` passes on it, and fails on a copy with one pin of the abstract moved (``make package-fault``)

The release's figures against the specification's limits, all from run ``rel13``:

.. list-table:: Figures of release 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Release 1.2
   * - Setup in func and mbist at SS
     - no violation
     - +30.3 ps (shift +2,495 ps)
     - +15.4 ps
   * - Hold in func, shift and mbist
     - no violation, 15 ps of margin asked for
     - +15.0 ps at FF in every mode, +17.6 ps at TT, +17.9 ps at SS
     - +15.0, +23.9, +32.6 ps
   * - Port registers from the mean clock arrival
     - 50 ps
     - 46.3 ps at SS, 32.0 ps at TT, over 749 registers
     - 44.0 and 31.7 ps
   * - Register clock-pin slew at TT
     - 60 ps
     - 28.4 ps
     - 34.3 ps
   * - SRAM clock-pin slew at TT (our own check)
     - 60 ps, the register pins' limit
     - 42.4 to 47.2 ps
     - 42.6 to 50.9 ps
   * - SRAM clock arrival from the registers' mean at SS (our own check)
     - none
     - -40.5 to +23.4 ps
     - -41.5 to +23.5 ps
   * - Spare cells (our own check)
     - every register within 30 um of a complete group
     - 45 groups, 900 cells; farthest register 28.2 um
     - none
   * - Utilization after detailed placement
     - 53%
     - 53.0% without the spares, 53.33% with them
     - 53.0%
   * - Data slew, capacitance and fanout
     - Liberty's limits
     - 292.7 ps at SS (320), 15.9 fF at FF (23.0), fanout 32 (32)
     - 300.0 ps, 14.1 fF, 32
   * - Static IR drop at peak
     - 2.4% (3% at 1.25 times peak)
     - 1.56% VDD, 1.98% VSS; BIST part 1.50% and 1.91%
     - 1.55% and 2.08%; BIST 1.50% and 1.98%
   * - Power at peak, TT (estimate)
     - the larger of traffic and BIST
     - traffic 78.31 mW, BIST 71.29 mW
     - 78.21 and 71.20 mW
   * - Idle to full-load cell power
     - 15%
     - 1.7%
     - 1.7%
   * - Cells, buffers and ties aside
     - 96,000 planned
     - 47,877 (synthesis); 64,206 standard cells routed without the spares, 65,106 with them
     - 47,877; 64,036 routed
   * - Die area
     - 36,230 to 36,250 um2
     - 36,242 um2
     - 36,242 um2
   * - Models against the block
     - 10 ps functional, 30 ps scan
     - 9.0 ps and 13.5 ps at SS
     - 8.6 and 14.4 ps

The spares lie on no timing path, and every limit holds. Setup is 14.9 ps better, on paths that the rebuilt tree and the ECO's port swaps moved (worst path in the edit matcher, ``u_edit_path.u_matcher.head_depth[3]`` to ``parent_count[52]``), hold at TT and SS is lower, though over the margin, and the worst port register moved from 44.0 to 46.3 ps at SS. The spares leak 0.19 uW at TT and 1.97 uW at SS, 0.2% of the standard cells' leakage.

What stays open in release 1.3:

- The spares are unused, so no real change has yet been made from them. The spare check judges their reach, ties, open outputs and places, not whether a change would route in the space around a group.
- A spare flop used in an ECO stays off the scan chains, and the coverage it loses is not measured.
- Nothing trims the SRAM clock arrival, and the detailed router is not repeatable at a fixed thread count (README, Open items).
- DRC is sampled on 77 of 384 windows. ASAP7 has no LVS deck and no antenna rules. The SRAM views are typical only, so every path, power figure and drop that involves a macro is an estimate.

Release 1.2
-----------

Release 1.2 was signed off under the release bars, and release 1.3 takes its place. It makes every SRAM clock pin a sink of the clock tree from the tree step on, where release 1.1 hung the pins on register leaves after the tree was built, and its ECO swaps a capture register's clock cells where no data cell is left to mend hold. Its hand-off tables, package manifest and pictures all come from one build, run ``rel12`` (run record "Release 1.2: SRAM clock pins as sinks of the tree").

.. list-table:: Release 1.2
   :header-rows: 1

   * - Item
     - Value
   * - Block built from
     - commit 8309e2c (RTL, constraints and flow), in a fresh clone with an empty build folder
   * - Release commit
     - 1e66e7e, which adds the notes generated from that build to the same RTL, constraints and flow; the package was collected at this commit
   * - Build
     - ``make signoff THREADS=8`` (``ROUTE_THREADS`` 14), 136 min 18 s, exit 0, with the sign-off of run ``s18``, tree judgements and a CI run beside it
   * - Sign-off
     - ``--record``: SIGNOFF PASS, 28 checks; ``--release``: SIGNOFF PASS, 29 checks, the record check among them; not applicable: frozen, antenna, rebuilt, levels, faults
   * - Our own checks
     - all pass in the same ``make signoff``: floorplan, cell mix, clock tree (now with the SRAM clock pins), views, peak power, scan shift, four-state, copy limit, idle ratio
   * - Hand-off package
     - ``make package RUN=rel12 BUILT=8309e2c`` at commit 1e66e7e: 36 files (those of release 1.1 and the SRAM clock table of the integration notes) and a manifest of each file's size and SHA-256, copied to ``runs/release-1.2.manifest``; ``make check-package`` passes on it, and fails on a copy with one pin of the abstract moved (``make package-fault``)

The release's figures against the specification's limits, all from run ``rel12``:

.. list-table:: Figures of release 1.2
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
   * - Setup in func and mbist at SS
     - no violation
     - +15.4 ps (shift +2,489 ps)
     - +25.7 ps
   * - Hold in func, shift and mbist
     - no violation, 15 ps of margin asked for
     - +15.0 ps at FF in every mode, +23.9 ps at TT, +32.6 ps at SS
     - +15.0, +24.0, +35.6 ps
   * - Port registers from the mean clock arrival
     - 50 ps
     - 44.0 ps at SS, 31.7 ps at TT
     - 42.3 and 31.3 ps
   * - Register clock-pin slew at TT
     - 60 ps
     - 34.3 ps
     - 47.0 ps
   * - SRAM clock-pin slew at TT (our own check)
     - 60 ps, the register pins' limit
     - 42.6 to 50.9 ps
     - 50.1 to 78.8 ps, not held
   * - SRAM clock arrival from the registers' mean at SS (our own check)
     - none
     - -41.5 to +23.5 ps
     - +20.8 to +49.5 ps
   * - Data slew, capacitance and fanout
     - Liberty's limits
     - 300.0 ps at SS (320), 14.1 fF (23.0), fanout 32 (32)
     - 293.8 ps, 16.7 fF, 32
   * - Static IR drop at peak
     - 2.4% (3% at 1.25 times peak)
     - 1.55% VDD, 2.08% VSS; BIST part 1.50% and 1.98%
     - 1.67% and 1.94%; BIST 1.50% and 1.76%
   * - Power at peak, TT (estimate)
     - the larger of traffic and BIST
     - traffic 78.21 mW, BIST 71.20 mW
     - 78.17 and 71.11 mW
   * - Idle to full-load cell power
     - 15%
     - 1.7% (idle 0.329 mW, sustained 19.206 mW)
     - 1.6%
   * - Cells, buffers and ties aside
     - 96,000 planned
     - 47,877
     - 47,877
   * - Die area
     - 36,230 to 36,250 um2
     - 36,242 um2
     - 36,242 um2
   * - Models against the block
     - 10 ps functional, 30 ps scan
     - 8.6 ps and 14.4 ps at SS
     - 8.9 and 16.4 ps

Setup is 10.3 ps lower than release 1.1's, on a path in the edit matcher (``u_edit_path.u_matcher.head_code[5]`` to ``suppress_level[2]``) that touches no SRAM; the same flow routed once more (run ``s18``) gave +19.5 ps, so about 4 ps of it is the detailed router's spread. Setup into the SRAMs rose from 44.5 to 99.1 ps at SS. The VSS drop rose by 0.14 points, at a leaf buffer of the core tree at the south edge.

What stays open in release 1.2:

- Nothing trims the SRAM clock arrival: the SRAMs of the top row arrive 34 to 40 ps before their partner registers at SS on the routed block, inside the registers' own spread, at its early end (README, Open items).
- The detailed router is not repeatable at a fixed thread count, so a rebuild of this commit gives a block that differs in detail (README, Open items).
- DRC is sampled on 77 of 384 windows. ASAP7 has no LVS deck and no antenna rules. The SRAM views are typical only, so every path, power figure and drop that involves a macro is an estimate.

Release 1.1
-----------

Release 1.1 was signed off under the release bars, and release 1.2 takes its place. Its hand-off tables, package manifest and pictures all come from one build, run ``rel11`` (run record "Release 1.1: one make signoff from an empty build folder").

.. list-table:: Release 1.1
   :header-rows: 1

   * - Item
     - Value
   * - Block built from
     - commit d7f82d5 (RTL, constraints and flow), in a fresh clone with an empty build folder
   * - Release commit
     - ab990f5, which adds the notes generated from that build to the same RTL, constraints and flow; the package was collected at this commit
   * - Build
     - ``make signoff THREADS=8`` (``ROUTE_THREADS`` 14), 96 min 45 s, exit 0, nothing else running on the machine
   * - Sign-off
     - ``--record``: SIGNOFF PASS, 28 checks; ``--release``: SIGNOFF PASS, 29 checks, the record check among them; not applicable: frozen, antenna, rebuilt, levels, faults
   * - Our own checks
     - all pass in the same ``make signoff``: floorplan, cell mix, clock tree, views, peak power, scan shift, four-state, copy limit, idle ratio
   * - Hand-off package
     - ``make package RUN=rel11 BUILT=d7f82d5`` at commit ab990f5: 35 files (GDS, LEF, netlist, late and early Liberty and SPEF at SS, TT and FF, plain SDC of func, shift and mbist at each corner, the integration notes, the power note with its drop map and generated tables, the interface specification) and a manifest of each file's size and SHA-256, copied to ``runs/release-1.1.manifest``; ``make check-package`` passes on it, and fails on a copy with one pin of the abstract moved (``make package-fault``)

The release's figures against the specification's limits, all from run ``rel11``:

.. list-table:: Figures of release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Setup in func and mbist at SS
     - no violation
     - +25.7 ps (shift +2,472 ps)
   * - Hold in func, shift and mbist
     - no violation, 15 ps of margin asked for
     - +15.0 ps at FF in every mode, +24.0 ps at TT, +35.6 ps at SS
   * - Port registers from the mean clock arrival
     - 50 ps
     - 42.3 ps at SS, 31.3 ps at TT
   * - Register clock-pin slew at TT
     - 60 ps
     - 47.0 ps
   * - Data slew, capacitance and fanout
     - Liberty's limits
     - 293.8 ps at SS (320), 16.7 fF (23.0), fanout 32 (32)
   * - Static IR drop at peak
     - 2.4% (3% at 1.25 times peak)
     - 1.67% VDD, 1.94% VSS; BIST part 1.50% and 1.76%
   * - Power at peak, TT (estimate)
     - the larger of traffic and BIST
     - traffic 78.17 mW, BIST 71.11 mW
   * - Idle to full-load cell power
     - 15%
     - 1.6% (idle 0.314 mW, sustained 19.186 mW)
   * - Cells, buffers and ties aside
     - 96,000 planned
     - 47,877
   * - Die area
     - 36,230 to 36,250 um2
     - 36,242 um2
   * - Models against the block
     - 10 ps functional, 30 ps scan
     - 8.9 ps and 16.4 ps at SS

What stays open in release 1.1:

- The SRAM clock pins are joined to the register tree after the tree is built, so the tree builder neither loads nor balances them. On this block they read 50.1 to 78.8 ps of slew at TT (``u_mem10`` 78.8 ps, ``u_mem00`` 67.9 ps) by our own clock-tree check, where every register clock pin is held to 60 ps. No limit of the specification covers them, and the next release takes them up.
- The detailed router is not repeatable at a fixed thread count, so a rebuild of this commit gives a block that differs in detail (README, Open items).
- DRC is sampled on 77 of 384 windows. ASAP7 has no LVS deck and no antenna rules. The SRAM views are typical only, so every path, power figure and drop that involves a macro is an estimate.

Release 1.0
-----------

Release 1.0 was not signed off. It is commit 6d7d449, whose RTL, constraints and flow are those of commit dfb4bf9 (run record "Fourth pass: the ECO's database, one clock pin and a reset hold in shift"). Its README named a tag ``v1.0``, which never reached the repository.

- ``--record`` gave SIGNOFF OPEN: 26 checks passed, and two misses stood in ``signoff/pending`` with their figures.
- ``--release`` gave SIGNOFF FAIL: 27 checks passed, the record check among them, and slack and clocks failed on the same two misses.
- The misses were hold of -1.1 ps at FF in shift on ``rst_core_n`` into the reset synchronizer's first stage, and 66.1 ps of clock-pin slew at TT on the root gate's enable flop (limit 60). Our own peak check also failed on the BIST part's drop, 2.40% on VDD and 2.77% on VSS against 2.4%.
- Setup was +28.0 ps, the drop at peak 1.54% and 1.94%, and the power at peak 77.94 mW.

The fifth to tenth passes closed the three misses: the reset synchronizer's clock path and first stage, the enable flop's clock pin, and the BIST write data (run records "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop" to "Tenth pass: the last commit from an empty build folder"). Release 1.0's hand-off tables were typed from its views and are replaced by the generated tables of release 1.1.
