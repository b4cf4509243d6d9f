# Jihlava-PSR

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. A message enters on a 256-bit AXI4-Stream, up to 16 field edits (set, clear or replace, by schema path and ordinal) enter on a 64-bit edit stream, and the rewritten message leaves on a second 256-bit stream. Untouched spans and unknown fields are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. Software loads the schema table over AHB-Lite, and memory BIST runs March C- on all 11 SRAM macros from the IEEE 1149.1 test access port. The block is flat ASAP7, signed off at 1.0 GHz at SS (0.63 V, 100 C). The present release is release 1.4, commit a172a3f: release 1.3's block with `ERROR_COUNT` held at its top, changed in metal alone on the spare cells, and signed off under the release bars. The release notes ("Jihlava-PSR releases") record it and releases 1.3, 1.2, 1.1 and 1.0. A second speed grade of the same engine, `jihlava_psr_1100` at 1.1 GHz in the same slot, is built beside it towards release 1.5 (see Speed grade 1100 below); it is not released yet.

![Routed layout](runs/routed.png)

**Release 1.4, SIGNOFF PASS under the release bars.** The present release is commit a172a3f, whose RTL, constraints, flow and ECO are those of commit 1846525. `ERROR_COUNT` now stops at 0xFFFF_FFFF, while `MESSAGE_COUNT` and `EDIT_COUNT` keep wrapping (specification, register table; design review, S7). The change was made as a block after tape-out would get it: release 1.3's routed block, built again from its own sources in the same `make signoff`, changed in the metal and via masks alone on 23 of its spare cells (run record "Release 1.4: ERROR_COUNT saturation in metal alone"). Commit 1846525 was built by one `make signoff THREADS=8` from an empty build folder in a fresh clone (run `rel14`). Its sign-off of the changed block, `signoff run signoff/jihlava_psr_eco.toml --record`, gave **SIGNOFF PASS: 29 checks pass**, `frozen` among them, with an empty `signoff/pending`; release 1.3's block from the same build gave SIGNOFF PASS with 29 checks under its own configuration, and every one of our own checks in the same `make signoff` passed. `make release` (`signoff run signoff/jihlava_psr_eco.toml --release`) on the same build then gave **SIGNOFF PASS: 30 checks pass**, the record check among them. The hand-off tables of the integration notes and the power note, the drop map, the spare map and the package manifest were generated from that build, and committed as a172a3f.

- Closed: setup +32.5 ps in func and mbist at SS, on the new path through the spares (release 1.3's block from the same build: +34.9 ps); hold +15.0 ps at worst in func, shift and mbist at FF (the 15 ps margin asked for), +23.9 ps at TT and +30.5 ps at SS; port registers within 45.7 ps of the mean clock arrival at SS (limit 50); register clock-pin slew at most 28.6 ps at TT (limit 60); slew, capacitance and fanout; static IR drop at peak (1.56% VDD, 1.98% VSS against 2.4%); routing, DRC, LVS, the RTL match and equivalence against the patched RTL, crossings, the bench on RTL and on both netlists, coverage and mutants on the patched RTL, the die area goal; the `frozen` check against release 1.3's routed database from the same build (no cell added, removed, resized or moved; placement, base layers, pins, pin order, outline and clock tree kept; 61 nets rerouted); and our own floorplan, SLVT share, spare, clock-tree, views, peak-power, scan-shift, saturation, mask-layer, four-state, copy-limit and idle-ratio checks.
- The change: 23 spare gates of groups `g02`, `g41`, `g43` and `g42` detect all ones on the counter's inverted outputs and gate the increment, joined after the OR5 that heads the counter's carry chain. The mask layers that differ from release 1.3's GDS are M1 to M6 and V1 to V5. The saturation bench holds `ERROR_COUNT` at 0xFFFF_FFFF, sees every one of the 32 bits in the detect, and fails on release 1.3's RTL and routed netlist.
- The whole `make signoff` took 106 min 26 s: release 1.3's block to GDS in 46 min (detailed route 17 min 17 s on 14 threads), the ECO stage with four check and route rounds (13, 3, 1 and 0 markers on the changed nets) and the changed block's GDS by 58 min, then both sign-offs and our own checks.
- Release 1.3's block stays buildable from this checkout (`make final`), and was built again in `rel14`. A rebuild gives a block that differs in detail, because the detailed router is not repeatable here (14,994 markers after the first pass in `rel14`, 14,768 in `rel13`), so the ECO's check and route rounds run on every build.

## Speed grade 1100

`jihlava_psr_1100` is the same engine signed off at 1.1 GHz (0.909 ns) at SS, with hold at FF, for a faster derivative of the chip. It drops into the 1.0 GHz block's slot: same outline, pins, bump map and strap plan. It has release 1.4's function, is a tape-out of its own with spare cells of its own, and is judged by `signoff/jihlava_psr_1100.toml`, which includes the grade's locked limits (`signoff/jihlava_psr_1100.limits.toml`). Its plan is the plan's section "Speed grade 1100", its review rows are G1 to G5 of the design review, and its notes for the top level are "Jihlava-PSR speed grade 1100".

**Run `g4` (commit a813795, a fresh clone with an empty build folder, `make grade-final` then `make -j3 grade-signoff`): SIGNOFF PASS, 28 checks, and under the release bars (`--release`, the record check among them) SIGNOFF PASS, 29 checks**, with every one of the grade's own checks passing (run record "Speed grade 1100: the first grade blocks"). Setup +12.9 ps in func and mbist at SS; hold +15.0 ps at FF in func, shift and mbist; port registers within 28.3 ps of the mean arrival at SS (limit 45.45); register clock-pin slew 34.5 ps at TT (limit 60); static drop 1.67% VDD and 2.13% VSS at peak (limit 2.4); 85.2 mW at peak (78.30 mW at 1.0 GHz); 345 cycles a message; idle ratio 1.6% at 0.909 ns (limit 15%); 6.5% SLVT, leakage at SS 851 uW against 820 uW for release 1.4's block (our spare check's report, `g4` and `rel14`); 47,935 cells by sign-off's count (buffers and ties aside) and 64,791 placed standard cells, 900 of them spares; utilization 53.1% at detailed placement without the spares and 53.44% with them (1.0 GHz: 53.0% and 53.33%). Run `g3` before it (commit 8d0967a, `g2`'s detailed route with the ECO's last two steps) gave the same verdicts with setup +11.1 ps. The gap that they closed: release 1.3's block timed at 0.909 ns had 239 failing endpoints, worst -53.4 ps on `edit_valid` to `u_slot_control.balance[1]` (run record "Speed grade 1100: the gap on the 1.0 GHz block").

- Kept apart (G5): the grade's design file, SDC, flow settings, hooks and RTL patches are in `grade1100/`; `scripts/grade_sources.sh` lays them out in `build/grade1100/src` over release 1.3's, and the grade builds in `build/grade1100` with its own stamps (`grade1100/grade.mk`, included by the Makefile). Every input that builds release 1.3's block, and so release 1.4, stays as at commit 1846525: `make base-inputs` holds them to committed digests, and `make base-inputs-fault` shows it failing three ways. Both run in `make signoff` and in CI.
- Drop-in: `make grade-drop-in` compares the grade's abstract with the 1.0 GHz block's, pin for pin and strap for strap (821 pins and 76 M8 and M9 straps the same, `g2` against `rel14`), and `make grade-drop-in-fault` shows it failing on a moved pin.
- Hand-off: `make grade-notes RUN=g3 BUILT=8d0967a` wrote the grade's tables (`doc/generated/grade1100`), its drop map and spare map, and "Jihlava-PSR speed grade 1100" (`doc/grade1100.rst`) holds them with what differs between the two grades for the top level. A trial package of `g3`'s views and these notes (`make grade-package RUN=g3 BUILT=8d0967a` at commit a813795, 38 files) passed `make grade-check-package`, and `make grade-package-fault` caught its moved pin; its manifest is not kept, since a release's package comes from the release's build.
- Release build: `make release-build` (`scripts/release_build.sh`) runs release 1.3's flow and the grade's to its global route side by side, the grade's detailed route only after release 1.3's (each about 28 GB), release 1.4's ECO beside it, then `make signoff` and the release bars of release 1.4 and the grade. It has not run to its end: a trial from an empty build folder at commit 0404906 (run `rb`) had the grade at its global route after 19 min and release 1.3's detailed route done after 36 min, and then started the grade's detailed route (22.9 GB, beside release 1.3's final report at 1 GB); it was stopped there, 45 min in.
- Not yet done: release 1.5, one `make signoff` from an empty build folder in a fresh clone that builds and signs off release 1.3's block, release 1.4 and the grade, with `--release` for release 1.4 and the grade; and the grade's notes, package and idle ratio from that build. The figures above come from `g4`; the notes and the trial package from `g3`.

Open for the grade, besides release 1.5's build:

- The grade's sign-off margins are thin: setup +11.1 ps on `g3` and +12.9 ps on `g4`, and hold exactly +15.0 ps at FF (the margin asked for) on both; each detailed route differs (the router is not repeatable here), so each build must be judged again.
- At the global route the flow's repair and our own timing disagree on the clock-gate enables behind `u_matcher.head_kind[0]`: the flow read +24.5 ps at its end on `g2`, our script -0.4 ps, and sign-off on the routed block agrees with our script's kind of timing (+11.0 ps, the worst path a gate's enable). The cause is not found; the ECO's setup swaps took those paths above 11 ps after routing.
- The ECO's late-side port swaps stop at their cap of 60: on `g2`, `g3` and `g4` the latest port register stayed near +44.4 ps by its late arrival at SS, which sign-off's midway count reads lower (the window's bound on `g3` and `g4` is the early side, 28.9 and 28.3 ps).
- The idle-ratio model and sign-off's simulator put the peak run's marks 5.4 ns and 31.7 ns apart at 0.909 ns (run `g3`), so the grade's power note takes the two windows within 50 and 60 ns where release 1.4's takes 10 and 1.

## RTL freeze

The RTL was frozen at commit 99a4a5e. It has changed twice since. The first change, at commit 4b2c9b9, came from the first sign-off run: `front_slot` drove 1,841 loads and `op_depth` 458, and the setup miss and most slew misses sat behind the buffers that fed them. Each now has a register for each reading unit, and the function is unchanged (bench, coverage and mutants as below). The outline was derived from the detailed placement of that RTL: 18,738 um2 of placed cells, taps and macros at 53% utilization need 35,354 um2 of core, which at 1.5:1 and in whole rows and sites is 230.472 x 153.630 um (plan, Outline). The second change, at commits 797777a and 7701571, came from the BIST part of our own peak check: in BIST the macros' write data now hold the write value of the current March element, and the comparators' read background that of the element, so both change only between elements (power note, Static IR drop). The RTL bench (17 of 17), coverage (98.4% lines, 98.2% branches) and mutants (29 of 30, 20 of 20) pass on it, and releases 1.1, 1.2 and 1.3 are routed from it (run records "Release 1.1: one make signoff from an empty build folder", "Release 1.2: SRAM clock pins as sinks of the tree" and "Release 1.3: spare cells"). A later RTL change needs a reason from a report, a review or a failing test. Release 1.4 leaves `rtl/` as it was, since its change is made after tape-out: `ERROR_COUNT` stops at its top (design review, S7), and the change is the patch `eco/error_count_saturation.patch`, which `make` applies to a copy. The RTL bench (17 of 17), coverage (98.4% lines, 98.2% branches) and mutants (29 of 30, 20 of 20) pass on the patched copy (run `rel14`).

## Targets and results

| Target | Limit | Measured | Check in `make signoff` | Run | Commit |
|---|---|---|---|---|---|
| Message interval, 4 KB, 128 fields, 16 edits | at most 400 cycles | 345 cycles | sign-off bench and goals | `rel14` | 1846525 |
| Bench runs on RTL | all pass | 17 of 17 items | sign-off bench | `rel14` | 1846525 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 on the ECO's RTL; the survivor (AHB address bit 9 during an ERROR response) never reaches an output under legal inputs | sign-off mutants | `rel14` | 1846525 |
| Line and branch coverage, in CI | 90% each | 98.4% lines, 98.2% branches | sign-off coverage | `rel14` | 1846525 |
| Bench runs on the synthesized and final netlists, MBIST on every macro through TAP and AHB-Lite, and a fault flagged in each | all pass | 24 of 24; BIST on the final netlist is `final/test=mbist` (all 11 pass, read through TAP and AHB-Lite) and `final/test=mbist_fail` (each macro in turn gets a stuck read bit and is flagged alone) | sign-off gatesim | `rel14` | 1846525 |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make fourstate` | `rel14` | 1846525 |
| Scan shift through all 32 chains of the final netlist | every bit | every bit of all 32 chains, 0 mismatches; 91 flops off the chains, 45 of them the spares (46 in release 1.2, none spare) | `make scan-shift` | `rel14` | 1846525 |
| Utilization at the outline | 53% | 53.0% placed without the spares (cells, taps and macros over the core), 53.33% with them; 58.2% routed with them (sign-off figure) | `make check-floorplan`, sign-off size | `rel14` | 1846525 |
| Die area (goal at RTL freeze) | 36,230 to 36,250 um2 | 36,242 um2 (232.632 x 155.790 um) | sign-off goals | `rel14` | 1846525 |
| Cells, buffers and ties aside | at most 96,000, twice the planned 48,000 | 47,935 after the ECO's synthesis (the figure `synth_cells` reads 52,006; release 1.3's 47,877 and 51,900); the routed block holds 64,206 standard cells without the spares and 65,106 with them, taps aside (our own count) | sign-off size, `make cell-mix` | `rel14` | 1846525 |
| Spare cells (our own check) | every placed register within 30 um of a complete group; inputs tied, outputs open, places as inserted, off the chains and trees | 45 groups, 900 cells, 101.0 um2; 12,651 registers (flops, latches and clock gates), the farthest 28.2 um from a group's centre as inserted; 23 spares in use by the ECO, each on the nets of its mapping, and 70 registers beyond 30 um of a group with no cell in use (40.1 um at worst); fails on a copy with group g05 removed (84 registers beyond 30 um), on one with a spare's output read, on the changed block checked as if no spare were in use and with a mapping that names a wrong net (`make spare-fault`, `make spare-fault-eco`) | `make spare-check`, `make spare-fault`, `make spare-fault-eco` | `rel14` | 1846525 |
| SLVT share of cells | at most 35% | 5.7% of cells, 3.8% of cell area | `make cell-mix` | `rel14` | 1846525 |
| Setup in func and mbist at SS | no violation | +32.5 ps, on the new path through the spares (`error_count[17]` to `error_count[31]`); release 1.3's block from the same build +34.9 ps (shift +2,497 ps) | sign-off slack, runs/worst-paths.rst | `rel14` | 1846525 |
| Hold in func, shift and mbist at SS, TT and FF, with a 15 ps margin asked for | no violation | +15.0 ps at FF in every mode; +23.9 ps at TT, +30.5 ps at SS | sign-off slack, runs/worst-paths.rst | `rel14` | 1846525 |
| Port registers within 50 ps of the mean clock arrival | every corner | 45.7 ps at SS (`idx0_wdata[33]`, early), 31.5 ps at TT, sign-off and our own check alike, over the same 749 registers | sign-off clocks, `make clock-tree` | `rel14` | 1846525 |
| Clock-pin slew at TT | at most 60 ps | 28.6 ps (sign-off), 0 of 11,383 pins over | sign-off clocks, `make clock-tree` | `rel14` | 1846525 |
| SRAM clock-pin slew at TT (our own check) | at most 60 ps, the register pins' limit | 42.4 to 47.2 ps; 63.9 to 68.9 ps at SS and 31.2 to 35.9 ps at FF, where no limit applies | `make clock-tree` | `rel14` | 1846525 |
| SRAM clock arrival against the registers' mean (our own check) | no limit of its own | -39.5 to +23.5 ps at SS, -23.6 to +9.1 ps at FF; against each SRAM's partner registers -42.9 to +23.7 ps at SS | `make clock-tree` | `rel14` | 1846525 |
| Clock tree at SS (our own check) | no limit of its own | mean insertion 424.0 ps, skew 79.1 ps (44.2 ps from 5% to 95%) | `make clock-tree` | `rel14` | 1846525 |
| Data slew, capacitance and fanout | Liberty's limits | worst slew 0.29 ns at SS (limit 320 ps), capacitance 15.45 fF at FF (limit 23.0), fanout 32 (limit 32) | sign-off electrical | `rel14` | 1846525 |
| Static IR drop at 1.25 times peak | at most 3% (2.4% at peak) | 1.56% VDD, 1.98% VSS at peak (sign-off, traffic part); BIST part 1.50% and 1.91% (our own peak check) | sign-off ir, `make power-peak` | `rel14` | 1846525 |
| Power at peak (estimate, SRAMs at their stated figures) | the larger of traffic and BIST | traffic 78.30 mW (sign-off power); BIST 71.29 mW | sign-off power, `make power-peak` | `rel14` | 1846525 |
| Leakage of the spares (estimate, Liberty) | no limit of its own | 0.19 uW at TT, 1.97 uW at SS, 0.2% of the standard cells' leakage | `make spare-check` | `rel14` | 1846525 |
| Idle to full-load cell power, TT, from the bench's idle and sustained runs | at most 15% | 1.7% (idle 0.319 mW, sustained 19.296 mW) | `make idle-ratio` | `rel14` | 1846525 |
| Copy latency from buffer read to output | 8 cycles | within 8; the check fails on a merger 9 or 10 cycles late and on an age counter too narrow for COPY_LATENCY | `make copy-limit` | `rel14` | 1846525 |
| DRC and LVS | no error beyond a stock block's | pass (DRC: 258 rules on 77 of 384 windows, LVS by connectivity) | sign-off drc, lvs | `rel14` | 1846525 |
| Hand-off views read back | every view loads, models within 10 ps (functional) and 30 ps (scan) of the block | pass (9.0 ps and 13.5 ps at SS) | `make check-views` | `rel14` | 1846525 |
| Hand-off package held to its manifest, views read back as collected | every file as listed, views as above | pass, 39 files; fails on a copy with one pin moved (`make package-fault`) | `make check-package` | `rel14` | package of a172a3f |
| ERROR_COUNT at its top (our own saturation bench) | held at 0xFFFF_FFFF while MESSAGE_COUNT and EDIT_COUNT wrap, every bit in the detect | pass on the ECO's RTL, its synthesis and the changed block's netlist (32 single-bit presets count, the counter holds at the top, a core reset clears it); fails on release 1.3's RTL and routed netlist (`ERROR_COUNT reads 00000002, expected ffffffff`) | `make saturation`, `make saturation-fault` | `rel14` | 1846525 |
| Metal-only change against release 1.3's routed block | no cell added, removed, resized or moved; placement, base layers, pins, outline and clock tree kept | 0, 0, 0, 0; 61 nets rerouted; 23 spare gates in use | sign-off frozen and goals | `rel14` | 1846525 |
| Mask layers that differ between the GDS of release 1.3 and 1.4 (our own check) | metal and via layers only | M1 to M6 and V1 to V5 (M1: only the pads of 348 M1-to-M2 vias at the pins of the rerouted nets, see the run record); fails on a copy with one cell moved by a site (13 base layers) | `make gds-layers`, `make gds-layers-fault` | `rel14` | 1846525 |
Every figure comes from run `rel14`, commit 1846525 built from an empty build folder in a fresh clone and checked by one `make signoff THREADS=8` (run record "Release 1.4: ERROR_COUNT saturation in metal alone"), and is of release 1.4's block unless the row says otherwise. Its sign-off run of the ECO's configuration gave SIGNOFF PASS and wrote its rows of `runs/signoff.csv`, and every one of our own checks in it ran on that block. The worst paths of each mode in `runs/worst-paths.rst` and the routed picture above are of release 1.4's block from the same build (`rel14`); the speed grade's are `runs/grade-1100-worst-paths.rst` and `runs/grade-1100-routed.png` (run `g3`). `runs/spare-map.png` marks the spare groups of release 1.4's block and the 23 spares in use.

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's self-test (with its counter check and that check's bad input, a wrapping `ERROR_COUNT`), `signoff run signoff/jihlava_psr.toml --only lock,design,bench,coverage,mutants` on release 1.3's RTL, the four-state reset check, the copy-limit check, `signoff run signoff/jihlava_psr_eco.toml --only lock,design,bench,coverage,mutants` on the ECO's RTL, the saturation bench on the ECO's RTL and on release 1.3's (which must fail), the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check, the spare check on the detailed placement, and the spare check's two bad inputs. For the speed grade 1100 it adds the base-inputs check and its three bad inputs, `signoff run signoff/jihlava_psr_1100.toml --only lock,design,bench,coverage,mutants` on the grade's RTL, the four-state and copy-limit checks and the saturation bench on the grade's RTL.

Two blocks come from one checkout. Release 1.3's block is built by the flow in `flow/` from the RTL in `rtl/`, which is release 1.3's and stays as it is (`make final`, results in `build/flow/results/asap7/jihlava_psr/base`). Release 1.4's block is that routed block changed in metal alone by the ECO in `eco/` (`make eco`, results in `.../jihlava_psr/eco`): `scripts/eco_sources.sh` applies the patches in `eco/` to a copy of the RTL in `build/eco/src`, with its own `build/eco/design.json`, which the flow synthesises on its own, and `eco/saturation_patch.py`, `eco/saturation_route.py` and `eco/saturation_splice.py` change the routed database. `signoff/jihlava_psr.toml` judges release 1.3's block and `signoff/jihlava_psr_eco.toml` release 1.4's, with the same limits, a `[frozen]` table against release 1.3's routed database from the same build, and goals of no cell added, removed, resized or moved. Our own post-route checks and the hand-off views, notes and package are of release 1.4's block.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (global and detailed route on `ROUTE_THREADS` threads, 14 unless set, then the ECO stage), `make final` (release 1.3's block), `make eco` (release 1.4's block and the patched RTL's synthesis), `make signoff` (builds both blocks to GDS, then runs `signoff run signoff/jihlava_psr.toml` on release 1.3's block as `make signoff-base`, and the whole sign-off of release 1.4's block with the project's own checks: floorplan, SLVT share, spare cells in use and their four bad inputs, clock tree, scan shift, saturation bench and its bad inputs, mask layers and their bad input, four-state and copy limit on the ECO's RTL, peak power and the hand-off views, with the idle-ratio check, the longest, beside them), `make saturation` (the saturation bench on the ECO's RTL and both of its netlists) and `make saturation-fault` (on release 1.3's RTL and routed netlist, which must fail), `make gds-layers` (the mask layers that differ between the two GDS files, failing on any base layer, in `build/gds_layers`) and `make gds-layers-fault` (a copy of release 1.3's GDS with one cell moved by a site, which it must fail), `make spare-fault-eco` (the spare check on the changed block as if no spare were in use, and with a mapping that names a wrong net, which it must fail), `make views` and `make check-views` (GDS, LEF, Liberty, SPEF, SDC and netlist for the top level, and their read-back), `make clock-tree` (insertion, skew, port registers, register and SRAM clock-pin slew and SRAM clock arrival at SS, TT and FF, written to `build/clock_tree`), `make tree-judge STAGE=cts` or `STAGE=grt` (the same check on the tree step's or the global route's database with the flow's estimates, and the worst slack of the SRAMs' paths), `make spare-check` (every placed register within 30 um of a complete spare group, spare inputs tied, outputs open, places as inserted, and the spares' leakage at SS and TT, written to `build/spares`), `make spare-fault` (the spare check on two bad copies of the placed block, which it must fail), `make spare-map` (the routed block with its spare groups marked, `runs/spare-map.png`), `make power-peak`, `make picture`, `make cases` (regenerates the bench's vectors from the reference model and checks them). For a release: `make release` (sign-off under the release bars, on the built block), `make notes RUN=name BUILT=commit` (the hand-off tables of both notes, the drop map and the spare map, from the build folder, naming the run and the commit that built it), `make package RUN=name BUILT=commit` (the views and notes in `build/package` with a manifest of each file's size and SHA-256, the run, the building commit and the packaging commit; it refuses notes that differ from the commit), `make check-package` (the package against its manifest, then `make check-views`'s read-back on the package as collected) and `make package-fault` (a copy of the package with one pin of the abstract moved, which the package check must fail). The speed grade 1100 has the same stages and checks under `grade-` names (`make grade-final`, `make grade-signoff`, which runs `grade-signoff-run`, `grade-checks` and `grade-idle-ratio`, `make grade-release`, `make grade-views`, `make grade-notes`, `make grade-package` and the rest in `grade1100/grade.mk` and `grade1100/handoff.mk`), `make grade-timing STAGE=place|cts|grt|final` (setup endpoints by path group, `scripts/timing_groups.tcl`), `make grade-gap` (release 1.3's block at the grade's constraints), `make base-inputs`, `make grade-drop-in` and `make release-excerpts RUN=name` (worst paths and routed pictures of release 1.4's block and the grade from the release's build). `make signoff` builds and signs off the grade too, and holds release 1.3's inputs, before release 1.3's and release 1.4's sign-off. The integration notes (`doc/integration.rst`) and the power note (`doc/power.rst`) are for the top level. Each stage reruns when the content of its inputs changes, so a new checkout over a kept build folder starts where the sources differ. The stages' results depend on their thread counts, `THREADS` (8 unless set) and `ROUTE_THREADS`, which the stamps carry, so another count rebuilds from synthesis. The detailed route at 14 threads peaks at about 28 GB and the idle-ratio check at about 17 GB: a `make signoff` needs a machine of 48 GB.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, as installed on the machine.
- Python 3.11, standard library only, for the reference model and the project's own checks, and KLayout's Python module, as installed with the machine's `python3`, for the mask-layer check.
- ImageMagick's `convert`, for the routed picture only.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `jihlava_psr` |
| `tb/` | the self-checking testbench, SRAM models with their fault hook, the four-state and scan shift benches |
| `model/` | the reference model, the vector generator and its self-test |
| `tests/cases/` | generated vectors, one folder per bench run |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | synthesis, floorplan, power grid, placement, spare cells (`flow/spares.json` is the spare plan), clock, ECO, finishing and view scripts |
| `grade1100/` | the speed grade 1100: its design file, SDC, flow settings and hooks (over release 1.3's), RTL patches (after `eco/`'s), and its make targets |
| `eco/` | release 1.4's change on release 1.3's block: the RTL patch, the scripts that map it onto spare cells, route and splice it, and the saturation bench |
| `scripts/` | the project's own checks (floorplan, SLVT share, spare cells, clock tree, scan shift, four-state, copy limit, idle ratio, peak power, views), the pictures and the worst-path excerpts |
| `signoff/` | the sign-off configurations of release 1.3's block, release 1.4's and the speed grade 1100's, the locked limits, and the digests of release 1.3's build inputs at commit 1846525 (`release-1.4-inputs.sha256`) |
| `doc/` | the plan, the interface specification, the design review, the power note, the integration notes and the release notes; `doc/generated/` holds the notes' tables, written by `make notes` |
| `runs/` | the run table and a record of each run that decided something |

## Open items

`signoff/pending` is empty: the sign-off runs of `rel14`, with and without the release bars, passed every check. What the requirements and our own checks still leave open, and what no check judges:

- The detailed router is not repeatable at a fixed thread count here: from the same global route, the seventh pass's track assignment and passes differed from the sixth pass's, and its slack by up to 5 ps. A rebuild therefore gives a block that differs in detail from the one recorded. Runs `main10`, `clean12` and `rel11` built the same tree and global route, but their detailed routes differed (15,091, 15,234 and 15,479 violations after the first pass, 21 min 50 s, 25 min and 18 min 37 s), and so did their final figures: between the two clean builds of release 1.1, `clean12` and `rel11`, by 1.5 ps of setup and 0.4 ps of hold at TT and SS; between `main10`'s ECO and `clean12`, by up to 3.9 ps of hold at SS. Release 1.2's `s18` and `rel12` did the same (15,122 and 14,947 violations after the first pass) and differed by 4.1 ps of setup, and so did release 1.3's `s19` and `rel13` (15,037 and 14,768).
- Hold buffers after routing (`ECO_NEW_CELLS = 1`) stay off: the whole-block detailed route that they need stopped with DRT-1231 on the third, fourth, fifth and ninth passes' blocks, and in run `eco10` ended with 35 violations and hold at -4.6 ps. The ECO repairs hold by threshold swaps only, and the route stage gives each data input 10 ps more than the flow's margin in its hold repair, so that the swaps are enough. Where no data cell is left to swap, as on a scan input driven straight from an RVT register, the ECO swaps the clock cells of the capture register's path to SLVT: on `s18` and `rel12` three such swaps took the scan input of `u_emit.u_merger.u_skid.ring_data[1][221]` from 11.9 and 12.2 ps to 15.6 and 15.9 ps. The route stage's hold repair judges global-route estimates and left that endpoint unbuffered. Since release 1.3 the lockup latches are swapped like data cells, and an endpoint that no clock swap mends is passed over for the next: on `s19` a lockup latch's scan input sat at 14.5 ps and blocked the clock-side swaps for the endpoint behind it.
- The ECO's slew step swaps a driver to a faster flavour where a routed net reads over 300 ps; it cannot mend a net whose driver is SLVT already, and says so in its log. The route stage's repair still judges slew on estimated wires.
- The SRAM clock pins are sinks of the tree, each behind a `BUFx4` of its own, and are held to 60 ps at TT by our own clock-tree check (42.4 to 47.2 ps on `rel13`). Nothing trims their arrival: the builder balances their buffers with the clock gates, and on the routed block the SRAMs of the top row (`u_mem00` to `u_mem03`, `u_mem10`) arrive 30 to 44 ps before their partner registers at SS. That lies inside the registers' own spread (377.1 to 456.8 ps at SS), at its early end, and costs setup into those SRAMs, which still keep 94.0 ps at SS (44.5 ps on `rel11`). The fakeram views give the SRAM clock pins no clock-tree path, so the figures are at the pins.
- The clock-reach step keeps one rule: a register clock pin 40 um or more from its leaf driver with over 70 ps at SS on placement estimates gets a buffer of its own. It takes the root gate's enable flop alone, 81.7 um from its leaf driver in the clock island, at 70.1 ps at SS, just over the figure. Its other rule, for registers on a leaf that also drove an SRAM clock pin, went with the late-joined SRAMs.
- The tree judgement at global route (`make tree-judge STAGE=grt`) read the saved guide file until the speed grade's work, and OpenROAD estimates no parasitics from a guide file (GRT-0008): its global-route figures in earlier releases (register clock-pin slew 25.7 ps at SS, hold at FF near -30 ps) came from partly unannotated nets. It now takes the routes that the global route's database holds and fails where a net stays partly unannotated; it has not been run again on release 1.3's block.
- The ERROR_COUNT change used 23 spare gates of four groups (`g02`, `g41`, `g43`, `g42`), and 70 registers now lie beyond 30 um of a group with no cell in use (40.1 um at worst), which is the reach left for a next change near the core registers. The spare check does not judge whether the wires of a change would route in the space around a group; the ECO stage's own check of the spliced block does, for this change. A spare flop used in an ECO would stay off the scan chains, and no pattern set measures the scan coverage of the new gates, which lie between scan flops.
- The detailed router in the ECO's scratch block skips corner spacing against the held nets' special wires, so the ECO stage checks the spliced block with the router's checker and routes again round each marker, up to eight rounds. On `e2` that took four rounds; a block that needed more would stop the stage.
- The saturation bench presets the counters by a force on their registers (on the netlists, their D pins across one clock edge), so the climb to the top by real increments, 2**32 messages, is not run.
- The ECO's late port-register swaps rank by the late arrival at SS, because the ECO session loads both corners and its early arrival is the fast corner's; sign-off counts midway between early and late. On `rel13` the late side stopped at its cap of 60 swaps with the latest register at +51.9 ps by the late arrival, which sign-off and our own check read at under 46.3 ps. The early side is the bound on `rel13`: `idx0_wdata[33]` at -46.3 ps, with no private clock cell left to slow.
- Some flow messages share a number across scripts (FLW-0960 to FLW-0964 in the scan reorder and the ECO's slew and mode-hold steps); they are told apart by their text.
- One mutant survives (the bars allow it): AHB address bit 9 held during an ERROR response, which never reaches an output under legal inputs.
- The four-state check cannot show a clock gate that is closed during reset, because Icarus treats a clock that moves through X as an edge. Sign-off's gatesim runs the bench on the final netlist from three random starts and from all ones, which exercises that case without proving it.
- The generated tables rest on the build folder that `make notes` reads. The power note's generator holds the sign-off runs to the named commit through the sources that sign-off records (RTL, testbench, constraints, design file), not through the flow scripts, and the strap and track tables come from the abstract's strap list and the floorplan database, which carry no digest of the routed block. The package holds the views to the checkout through the stage stamps. The sentences around the tables are written by hand.
- Not judged by any check: the SRAM timing and power are the kit's typical-only stand-ins and the requirements' stated figures; DRC runs on 77 of 384 windows; ASAP7 has no LVS deck and no antenna rules; power counts no glitches.
