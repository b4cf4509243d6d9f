# Jihlava-PSR

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. A message enters on a 256-bit AXI4-Stream, up to 16 field edits (set, clear or replace, by schema path and ordinal) enter on a 64-bit edit stream, and the rewritten message leaves on a second 256-bit stream. Untouched spans and unknown fields are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. Software loads the schema table over AHB-Lite, and memory BIST runs March C- on all 11 SRAM macros from the IEEE 1149.1 test access port. The block is flat ASAP7, signed off at 1.0 GHz at SS (0.63 V, 100 C). The present release is release 1.1, commit ab990f5, signed off under the release bars; the release notes ("Jihlava-PSR releases") record it and release 1.0.

![Routed layout](runs/routed.png)

**Release 1.1, SIGNOFF PASS under the release bars.** The present release is commit ab990f5, whose RTL, constraints and flow are those of commit d7f82d5. That commit was built by one `make signoff THREADS=8` from an empty build folder in a fresh clone, with nothing else running (run `rel11`, run record "Release 1.1: one make signoff from an empty build folder"). Its first step, `signoff run signoff/jihlava_psr.toml --record`, gave **SIGNOFF PASS: 28 checks pass**, with an empty `signoff/pending`, and every one of our own checks in the same `make signoff` passed. `make release` (`signoff run signoff/jihlava_psr.toml --release`) on the same build then gave **SIGNOFF PASS: 29 checks pass**, the record check among them. The hand-off tables of the integration notes and the power note, the drop map and the package manifest were generated from that build. The release notes ("Jihlava-PSR releases") record release 1.1 and release 1.0.

- Closed: setup +25.7 ps in func and mbist at SS; hold +15.0 ps at worst in func, shift and mbist at FF (the 15 ps margin asked for), +24.0 ps at TT and +35.6 ps at SS; port registers within 42.3 ps of the mean clock arrival at SS (limit 50); register clock-pin slew at most 47.0 ps at TT (limit 60); slew, capacitance and fanout; static IR drop at peak (1.67% VDD, 1.94% VSS against 2.4%); routing, DRC, LVS, the RTL match, equivalence, crossings, the bench on RTL and on both netlists, coverage and mutants, the die area goal; and our own floorplan, SLVT share, clock-tree, views, peak-power (BIST part 1.50% and 1.76%), scan-shift, four-state, copy-limit and idle-ratio checks.
- The whole `make signoff` took 96 min 45 s, of which 46 min to GDS, with the detailed route at 18 min 37 s on 14 threads (the seventh pass's took 4 h 40 min on 8; run record "Ninth pass: the detailed router's time, port budgets and the last commit routed").
- A rebuild gives a block that differs in detail, because the detailed router is not repeatable here. Two clean routes of this design, `clean12` and `rel11`, built the same tree and global route and differed after the detailed route by 1.5 ps of setup (+27.2 and +25.7 ps), 0.4 ps of hold at TT and SS, 0.5 ps of port-register skew and 1.2 ps of clock-pin slew; hold at FF, drop and power agreed. A third clean build of commit d7f82d5, in a clone with no lock beside it, gave SIGNOFF PASS with 27 checks and setup +24.7 ps. In such a clone the `lock` check reads not applicable, since there is no lock to compare.

## RTL freeze

The RTL was frozen at commit 99a4a5e. It has changed twice since. The first change, at commit 4b2c9b9, came from the first sign-off run: `front_slot` drove 1,841 loads and `op_depth` 458, and the setup miss and most slew misses sat behind the buffers that fed them. Each now has a register for each reading unit, and the function is unchanged (bench, coverage and mutants as below). The outline was derived from the detailed placement of that RTL: 18,738 um2 of placed cells, taps and macros at 53% utilization need 35,354 um2 of core, which at 1.5:1 and in whole rows and sites is 230.472 x 153.630 um (plan, Outline). The second change, at commits 797777a and 7701571, came from the BIST part of our own peak check: in BIST the macros' write data now hold the write value of the current March element, and the comparators' read background that of the element, so both change only between elements (power note, Static IR drop). The RTL bench (17 of 17), coverage (98.4% lines, 98.2% branches) and mutants (29 of 30, 20 of 20) pass on it, and release 1.1 is routed from it (run record "Release 1.1: one make signoff from an empty build folder"). A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Check in `make signoff` | Run | Commit |
|---|---|---|---|---|---|
| Message interval, 4 KB, 128 fields, 16 edits | at most 400 cycles | 345 cycles | sign-off bench and goals | `rel11` | d7f82d5 |
| Bench runs on RTL | all pass | 17 of 17 items | sign-off bench | `rel11` | d7f82d5 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor (AHB address bit 9 during an ERROR response) never reaches an output under legal inputs | sign-off mutants | `rel11` | d7f82d5 |
| Line and branch coverage, in CI | 90% each | 98.4% lines, 98.2% branches | sign-off coverage | `rel11` | d7f82d5 |
| Bench runs on the synthesized and final netlists, MBIST on every macro through TAP and AHB-Lite, and a fault flagged in each | all pass | 24 of 24; BIST on the final netlist is `final/test=mbist` (all 11 pass, read through TAP and AHB-Lite) and `final/test=mbist_fail` (each macro in turn gets a stuck read bit and is flagged alone) | sign-off gatesim | `rel11` | d7f82d5 |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make fourstate` | `rel11` | d7f82d5 |
| Scan shift through all 32 chains of the final netlist | every bit | every bit of all 32 chains, 0 mismatches | `make scan-shift` | `rel11` | d7f82d5 |
| Utilization at the outline | 53% | 53.0% placed (cells, taps and macros over the core); 58.0% routed (sign-off figure) | `make check-floorplan`, sign-off size | `rel11` | d7f82d5 |
| Die area (goal at RTL freeze) | 36,230 to 36,250 um2 | 36,242 um2 (232.632 x 155.790 um) | sign-off goals | `rel11` | d7f82d5 |
| Cells, buffers and ties aside | at most 96,000, twice the planned 48,000 | 47,877 in the final block (the figure `synth_cells` reads 51,900 after synthesis) | sign-off size | `rel11` | d7f82d5 |
| SLVT share of cells | at most 35% | 5.8% of cells, 3.9% of cell area | `make cell-mix` | `rel11` | d7f82d5 |
| Setup in func and mbist at SS | no violation | +25.7 ps (shift +2,472 ps) | sign-off slack, runs/worst-paths.rst | `rel11` | d7f82d5 |
| Hold in func, shift and mbist at SS, TT and FF, with a 15 ps margin asked for | no violation | +15.0 ps at FF in every mode (`u_emit.u_merger.record_ring[2][54]` to the scan input of `u_emit.u_merger.record_ring[2][45]`); +24.0 ps at TT, +35.6 ps at SS | sign-off slack, runs/worst-paths.rst | `rel11` | d7f82d5 |
| Port registers within 50 ps of the mean clock arrival | every corner | 42.3 ps at SS, 31.3 ps at TT (sign-off); +40.5 ps at SS by our own check | sign-off clocks, `make clock-tree` | `rel11` | d7f82d5 |
| Clock-pin slew at TT | at most 60 ps | 47.0 ps (sign-off and our own check), 0 of 11,383 pins over | sign-off clocks, `make clock-tree` | `rel11` | d7f82d5 |
| Clock tree at SS (our own check) | no limit of its own | mean insertion 407.9 ps, skew 78.5 ps (38.6 ps from 5% to 95%) | `make clock-tree` | `rel11` | d7f82d5 |
| Data slew, capacitance and fanout | Liberty's limits | worst slew 293.8 ps at SS (limit 320), capacitance 16.7 fF (limit 23.0), fanout 32 (limit 32) | sign-off electrical | `rel11` | d7f82d5 |
| Static IR drop at 1.25 times peak | at most 3% (2.4% at peak) | 1.67% VDD, 1.94% VSS at peak (sign-off, traffic part); BIST part 1.50% VDD, 1.76% VSS (our own peak check) | sign-off ir, `make power-peak` | `rel11` | d7f82d5 |
| Power at peak (estimate, SRAMs at their stated figures) | the larger of traffic and BIST | traffic 78.17 mW (sign-off power); BIST 71.11 mW | sign-off power, `make power-peak` | `rel11` | d7f82d5 |
| Idle to full-load cell power, TT, from the bench's idle and sustained runs | at most 15% | 1.6% (idle 0.314 mW, sustained 19.186 mW) | `make idle-ratio` | `rel11` | d7f82d5, check script of e833a12 |
| Copy latency from buffer read to output | 8 cycles | within 8; the check fails on a merger 9 or 10 cycles late and on an age counter too narrow for COPY_LATENCY | `make copy-limit` | `rel11` | d7f82d5 |
| DRC and LVS | no error beyond a stock block's | pass (DRC: 258 rules on 77 of 384 windows, LVS by connectivity) | sign-off drc, lvs | `rel11` | d7f82d5 |
| Hand-off views read back | every view loads, models within 10 ps (functional) and 30 ps (scan) of the block | pass (8.9 ps and 16.4 ps at SS) | `make check-views` | `rel11` | d7f82d5 |
| Hand-off package held to its manifest, views read back as collected | every file as listed, views as above | pass, 35 files; fails on a copy with one pin moved (`make package-fault`) | `make check-package` | `rel11` | package of ab990f5 |

Every figure comes from run `rel11`, commit d7f82d5 built from an empty build folder in a fresh clone and checked by one `make signoff THREADS=8` (run record "Release 1.1: one make signoff from an empty build folder"). Its sign-off run gave SIGNOFF PASS and wrote `runs/signoff.csv`, and every one of our own checks in it ran on that block. The idle-ratio figure comes from the same check run again on that block with the script of commit e833a12, which adds the peak test's traffic part for the power note. The worst paths of each mode are in `runs/worst-paths.rst`, and the routed picture above is of that block.

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/jihlava_psr.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the copy-limit check, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (global and detailed route on `ROUTE_THREADS` threads, 14 unless set, then the ECO stage), `make final`, `make signoff` (builds to GDS, then runs the whole sign-off and the project's own checks: floorplan, SLVT share, clock tree, scan shift, four-state, copy limit, peak power and the hand-off views, with the idle-ratio check, the longest, beside them), `make views` and `make check-views` (GDS, LEF, Liberty, SPEF, SDC and netlist for the top level, and their read-back), `make clock-tree`, `make power-peak`, `make picture`, `make cases` (regenerates the bench's vectors from the reference model and checks them). For a release: `make release` (sign-off under the release bars, on the built block), `make notes RUN=name BUILT=commit` (the hand-off tables of both notes and the drop map, from the build folder, naming the run and the commit that built it), `make package RUN=name BUILT=commit` (the views and notes in `build/package` with a manifest of each file's size and SHA-256, the run, the building commit and the packaging commit; it refuses notes that differ from the commit), `make check-package` (the package against its manifest, then `make check-views`'s read-back on the package as collected) and `make package-fault` (a copy of the package with one pin of the abstract moved, which the package check must fail). The integration notes (`doc/integration.rst`) and the power note (`doc/power.rst`) are for the top level. Each stage reruns when the content of its inputs changes, so a new checkout over a kept build folder starts where the sources differ. The stages' results depend on their thread counts, `THREADS` (8 unless set) and `ROUTE_THREADS`, which the stamps carry, so another count rebuilds from synthesis. The detailed route at 14 threads peaks at about 28 GB and the idle-ratio check at about 17 GB: a `make signoff` needs a machine of 48 GB.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, as installed on the machine.
- Python 3.11, standard library only, for the reference model and the project's own checks.
- ImageMagick's `convert`, for the routed picture only.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `jihlava_psr` |
| `tb/` | the self-checking testbench, SRAM models with their fault hook, the four-state and scan shift benches |
| `model/` | the reference model, the vector generator and its self-test |
| `tests/cases/` | generated vectors, one folder per bench run |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | synthesis, floorplan, power grid, placement, clock, ECO, finishing and view scripts |
| `scripts/` | the project's own checks (floorplan, SLVT share, clock tree, scan shift, four-state, copy limit, idle ratio, peak power, views), the pictures and the worst-path excerpts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the design review, the power note, the integration notes and the release notes; `doc/generated/` holds the notes' tables, written by `make notes` |
| `runs/` | the run table and a record of each run that decided something |

## Open items

`signoff/pending` is empty: the sign-off runs of `rel11`, with and without the release bars, passed every check. What the requirements and our own checks still leave open, and what no check judges:

- The detailed router is not repeatable at a fixed thread count here: from the same global route, the seventh pass's track assignment and passes differed from the sixth pass's, and its slack by up to 5 ps. A rebuild therefore gives a block that differs in detail from the one recorded. Runs `main10`, `clean12` and `rel11` built the same tree and global route, but their detailed routes differed (15,091, 15,234 and 15,479 violations after the first pass, 21 min 50 s, 25 min and 18 min 37 s), and so did their final figures: between the two clean builds of this design, `clean12` and `rel11`, by 1.5 ps of setup and 0.4 ps of hold at TT and SS (Status above); between `main10`'s ECO and `clean12`, by up to 3.9 ps of hold at SS.
- Hold buffers after routing (`ECO_NEW_CELLS = 1`) stay off: the whole-block detailed route that they need stopped with DRT-1231 on the third, fourth, fifth and ninth passes' blocks, and in run `eco10` ended with 35 violations and hold at -4.6 ps. The ECO repairs hold by threshold swaps only, and the route stage gives each data input 10 ps more than the flow's margin in its hold repair, so that the swaps are enough.
- The ECO's slew step swaps a driver to a faster flavour where a routed net reads over 300 ps; it cannot mend a net whose driver is SLVT already, and says so in its log. The route stage's repair still judges slew on estimated wires.
- The clock-reach step buffers register clock pins by rule (farther than 40 um from their leaf driver, or on a leaf that also drives an SRAM clock pin, and over 70 ps at SS on placement estimates). It mends what the tree builder does not see, the SRAMs hung on the register tree after it, but does not make the builder see them: the SRAM clock pins themselves read 61.0 to 88.6 ps of slew at SS, 50.1 to 78.8 ps at TT (`u_mem10` 78.8 ps, `u_mem00` 67.9 ps) and 43.8 to 74.3 ps at FF by our own clock-tree check (`rel11`), where every register clock pin is held to 60 ps at TT. No limit of the specification covers them. A third clean build of commit d7f82d5 read 43.4 to 75.1 ps at TT (`u_mem10` 75.1 ps, `u_mem00` 67.9 ps). Making them sinks of the tree is the next release's work, not release 1.1's.
- One mutant survives (the bars allow it): AHB address bit 9 held during an ERROR response, which never reaches an output under legal inputs.
- The four-state check cannot show a clock gate that is closed during reset, because Icarus treats a clock that moves through X as an edge. Sign-off's gatesim runs the bench on the final netlist from three random starts and from all ones, which exercises that case without proving it.
- The generated tables rest on the build folder that `make notes` reads. The power note's generator holds the sign-off runs to the named commit through the sources that sign-off records (RTL, testbench, constraints, design file), not through the flow scripts, and the strap and track tables come from the abstract's strap list and the floorplan database, which carry no digest of the routed block. The package holds the views to the checkout through the stage stamps. The sentences around the tables are written by hand.
- Not judged by any check: the SRAM timing and power are the kit's typical-only stand-ins and the requirements' stated figures; DRC runs on 77 of 384 windows; ASAP7 has no LVS deck and no antenna rules; power counts no glitches.
