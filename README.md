# Jihlava-PSR

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. A message enters on a 256-bit AXI4-Stream, up to 16 field edits (set, clear or replace, by schema path and ordinal) enter on a 64-bit edit stream, and the rewritten message leaves on a second 256-bit stream. Untouched spans and unknown fields are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. Software loads the schema table over AHB-Lite, and memory BIST runs March C- on all 11 SRAM macros from the IEEE 1149.1 test access port. The block is flat ASAP7, signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Routed layout](runs/routed.png)

**SIGNOFF PASS.** The present block is the seventh pass's detailed route (RTL of release 1.0, flow of commit 9cb2b49) with the ECO stage of commit 572bce5, which repairs hold by threshold swaps to 15 ps (run record "Eighth pass: hold margin, detailed-route time and the BIST data lines", run `eco-hold`). One `make signoff THREADS=8` in a clone of 572bce5, over a copy of the seventh pass's build folder from its detailed route, ran the ECO, the final stage and every check. Its first step, `signoff run signoff/jihlava_psr.toml --record`, gave **SIGNOFF PASS: 28 checks pass**, `lock` among them, with an empty `signoff/pending`. No `--release` run was made on this block.

The commits after 572bce5 have not been built to GDS. They change the RTL (the BIST data lines, RTL freeze) and the route stage (layer adjustments, and the reset input's hold in its repair). A `make signoff` of the last commit therefore builds a new block from synthesis, and the figures below stand for the present block only.

- Closed: setup +29.8 ps in func and mbist at SS; hold in func, shift and mbist at every corner (+1.5 ps at worst, `rst_core_n` in shift at FF; func and mbist +12.9 ps at FF); port registers within 50 ps of the mean arrival at every corner (45.5 ps at SS); register clock-pin slew at most 49.6 ps at TT (limit 60); slew and capacitance; static IR drop at peak (1.54% VDD, 1.94% VSS against 2.4%); routing, DRC, LVS, the RTL match, equivalence, crossings, the bench on RTL and on both netlists, coverage and mutants, the die area goal; and our own floorplan, SLVT share, clock-tree, views, scan-shift, four-state, copy-limit and idle-ratio checks.
- Open: our own peak check fails on the BIST part of the peak run (VSS 2.87% against 2.4%), and hold keeps 1.5 ps in shift and 12.9 ps in func, not the 15 ps margin asked for (Open items).

## RTL freeze

The RTL was frozen at commit 99a4a5e. It has changed twice since. The first change, at commit 4b2c9b9, came from the first sign-off run: `front_slot` drove 1,841 loads and `op_depth` 458, and the setup miss and most slew misses sat behind the buffers that fed them. Each now has a register for each reading unit, and the function is unchanged (bench, coverage and mutants as below). The outline was derived from the detailed placement of that RTL: 18,738 um2 of placed cells, taps and macros at 53% utilization need 35,354 um2 of core, which at 1.5:1 and in whole rows and sites is 230.472 x 153.630 um (plan, Outline). The second change, at commits 797777a and 7701571, came from the BIST part of our own peak check: in BIST the macros' write data now hold the write value of the current March element, and the comparators' read background that of the element, so both change only between elements (power note, Static IR drop). The RTL bench (17 of 17), coverage (98.4% lines, 98.2% branches) and mutants (29 of 30, 20 of 20) pass on it, and it has been taken through the clock tree and global route but not routed (run record "Eighth pass"). A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Message interval, 4 KB, 128 fields, 16 edits | at most 400 cycles | 345 cycles | `make signoff` (sign-off bench), run record "Eighth pass", run `eco-hold` | 572bce5 |
| Bench runs on RTL | all pass | 17 of 17 items | `make signoff` (sign-off bench) | 572bce5 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor (AHB address bit 9 during an ERROR response) never reaches an output under legal inputs | `make signoff` (sign-off mutants) | 572bce5 |
| Line and branch coverage, in CI | 90% each | 98.4% lines, 98.2% branches | `make signoff` (sign-off coverage) | 572bce5 |
| Bench runs on the synthesized and final netlists, MBIST on every macro through TAP and AHB-Lite, and a fault flagged in each | all pass | 24 of 24; BIST on the final netlist is `final/test=mbist` (all 11 pass, read through TAP and AHB-Lite) and `final/test=mbist_fail` (each macro in turn gets a stuck read bit and is flagged alone) | `make signoff` (sign-off gatesim) | 572bce5 |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make signoff` (`make fourstate`) | 572bce5 |
| Scan shift through all 32 chains of the final netlist | every bit | every bit of all 32 chains, 0 mismatches | `make signoff` (`make scan-shift`) | 572bce5 |
| Utilization at the outline | 53% | 53.0% placed (cells, taps and macros over the core) | `make signoff` (`make check-floorplan`) | 572bce5 |
| Die area (goal at RTL freeze) | 36,230 to 36,250 um2 | 36,242 um2 (232.632 x 155.790 um) | `make signoff` (sign-off goals) | 572bce5 |
| SLVT share of cells | at most 35% | 6.0% of cells, 4.1% of cell area | `make signoff` (`make cell-mix`) | 572bce5 |
| Setup in func and mbist at SS | no violation | +29.8 ps (shift +2,538 ps) | `make signoff` (sign-off slack), runs/worst-paths.rst | 572bce5 |
| Hold in func, shift and mbist at SS, TT and FF | no violation | +1.5 ps at worst (`rst_core_n` in shift at FF); func +28.4 ps at SS, +22.5 at TT, +12.9 at FF; mbist +12.9 at FF | `make signoff` (sign-off slack), runs/worst-paths.rst | 572bce5 |
| Port registers within 50 ps of the mean clock arrival | every corner | 45.5 ps at SS (sign-off), +30.5 ps by our own check | `make signoff` (sign-off clocks, `make clock-tree`) | 572bce5 |
| Clock-pin slew at TT | at most 60 ps | 49.6 ps (sign-off and our own check), 0 of 11,379 pins over | `make signoff` (sign-off clocks, `make clock-tree`) | 572bce5 |
| Static IR drop at 1.25 times peak | at most 3% (2.4% at peak) | 1.54% VDD, 1.94% VSS at peak (sign-off, traffic part); BIST part **2.38% VDD, 2.87% VSS** (our own peak check fails) | `make signoff` (sign-off ir, `make power-peak`) | 572bce5 |
| Power at peak (estimate, SRAMs at their stated figures) | the larger of traffic and BIST | traffic 77.90 mW (sign-off power), BIST 74.54 mW | `make signoff` (sign-off power, `make power-peak`) | 572bce5 |
| Idle to full-load cell power, TT, from the bench's idle and sustained runs | at most 15% | 1.8% (idle 0.339 mW, sustained 18.909 mW) | `make signoff` (`make idle-ratio`) | 572bce5 |
| Copy latency from buffer read to output | 8 cycles | within 8; the check fails on a merger 9 or 10 cycles late and on an age counter too narrow for COPY_LATENCY | `make signoff` (`make copy-limit`) | 572bce5 |
| DRC and LVS | no error beyond a stock block's | pass (DRC: 258 rules on 77 of 384 windows, LVS by connectivity) | `make signoff` (sign-off drc, lvs) | 572bce5 |
| Hand-off views read back | every view loads, models within 10 ps (functional) and 30 ps (scan) of the block | pass (8.6 ps and 13.7 ps) | `make signoff` (`make check-views`) | 572bce5 |

Every figure with commit 572bce5 comes from the one `make signoff THREADS=8` of run `eco-hold`, run record "Eighth pass: hold margin, detailed-route time and the BIST data lines", on the seventh pass's detailed route. Its sign-off run gave SIGNOFF PASS and wrote `runs/signoff.csv`, and every one of our own checks in it ran on that block.

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/jihlava_psr.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the copy-limit check, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (detailed route, then the ECO stage), `make final`, `make signoff` (builds to GDS, then runs the whole sign-off and the project's own checks: floorplan, SLVT share, clock tree, scan shift, four-state, copy limit, idle ratio, peak power and the hand-off views), `make views` and `make check-views` (GDS, LEF, Liberty, SPEF, SDC and netlist for the top level, and their read-back), `make clock-tree`, `make power-peak`, `make picture`, `make cases` (regenerates the bench's vectors from the reference model and checks them). The integration notes (`doc/integration.rst`) and the power note (`doc/power.rst`) are for the top level. Each stage reruns when the content of its inputs changes, so a new checkout over a kept build folder starts where the sources differ.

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
| `doc/` | the plan, the interface specification, the design review, the power note and the integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Open items

`signoff/pending` is empty: the sign-off run of `eco-hold` passed every check. What our own checks and the requirements still leave open:

- Our own peak check fails on the BIST part of the peak run: 2.38% on VDD (within 2.4%) and 2.87% on VSS at peak, at two buffers on the macros' write data (`eco-hold`, as in the seventh pass). The per-cell power of both parts puts the cause at the BIST data value, which synthesis keeps in one register (the wrappers' equal registers merged), and which one AND2 and 29 buffers carry to 608 gates at the macros' data pins, toggling on every cycle of the elements r0 w1 and r1 w0, for all macros together (power note, Static IR drop). The RTL of the last commit holds the write data and the read background for a whole element, which removes that toggling, but no block has been routed from it, so `make power-peak` has not judged it. The sign-off IR check judges the traffic part, the specification's peak, at 1.54% and 1.94%.
- Hold margin: 15 ps was asked for. The present block keeps +12.9 ps in func and mbist at FF (the port `scan_in[17]` through two buffers that are RVT already) and +1.5 ps in shift at FF (`rst_core_n` into the reset synchronizer's first stage, whose cells are already at their slowest flavour). Attempts so far: the flow's 15 ps before routing (+5.2 ps in func on the routed block, seventh pass); hold buffers after routing with a detailed route of the whole block (`ECO_NEW_CELLS = 1`, which stopped with DRT-1231 in the fourth and fifth passes and stays off); a route-stage margin of 28 ps (8,265 endpoints under it, stopped at global route); and the ECO's threshold swaps to 15 ps (the present block). On the seventh pass an endpoint loses 0.5 ps of hold on average from global route to the routed extraction, but up to 30 ps where the ECO's clock swaps speed up a launch leaf, or where the estimate overstates a long net's load (run record "Eighth pass"). The last commit's route stage gives the reset input a delay cell (the shift budget is put into its hold repair), which has not been routed yet.
- The detailed route takes 4 h 48 min on eight threads, most of a `make signoff`, and we have not found why. Layer adjustments that took three markers in ten off its first pass did not shorten that pass.
- The detailed router is not repeatable at a fixed thread count here: from the same global route, the seventh pass's track assignment and passes differed from the sixth pass's, and its slack by up to 5 ps. A rebuild therefore gives a block that differs in detail from the one recorded.
- One mutant survives (the bars allow it): AHB address bit 9 held during an ERROR response, which never reaches an output under legal inputs.
- The four-state check cannot show a clock gate that is closed during reset, because Icarus treats a clock that moves through X as an edge. Sign-off's gatesim runs the bench on the final netlist from random starts, which covers that case.
- Not judged by any check: the SRAM timing and power are the kit's typical-only stand-ins and the requirements' stated figures; DRC runs on 77 of 384 windows; ASAP7 has no LVS deck and no antenna rules; power counts no glitches.
