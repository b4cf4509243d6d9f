# Jihlava-PSR

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. A message enters on a 256-bit AXI4-Stream, up to 16 field edits (set, clear or replace, by schema path and ordinal) enter on a 64-bit edit stream, and the rewritten message leaves on a second 256-bit stream. Untouched spans and unknown fields are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. Software loads the schema table over AHB-Lite, and memory BIST runs March C- on all 11 SRAM macros from the IEEE 1149.1 test access port. The block is flat ASAP7, signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Routed layout](runs/routed.png)

**Not signed off: one miss left.** The present block is the RTL and constraints of release 1.0 with the flow of commit a54eb6a (run record "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop"). In `make signoff THREADS=8` on it, `signoff run signoff/jihlava_psr.toml --record` gives **SIGNOFF OPEN**: 27 checks pass, and one miss stands in `signoff/pending` with its figure, one register clock pin at 66.1 ps of slew at TT (limit 60). No `--release` run was made on this block; with the miss open it would fail. Release 1.0 (tag `v1.0`, flow of commit dfb4bf9, run record "Fourth pass: the ECO's database, one clock pin and a reset hold in shift") had a second miss, hold -1.1 ps in shift, which this pass closes by two threshold swaps.

- Closed: setup +28.0 ps in func and mbist at SS, hold in func, shift and mbist at every corner (+1.0 ps at worst), port registers within 50 ps of the mean arrival at every corner, slew and capacitance, static IR drop at peak (1.54% VDD, 1.94% VSS against 2.4%), routing, DRC, LVS, the RTL match, equivalence, crossings, the bench on RTL and on both netlists, coverage and mutants, the die area goal; and our own scan shift, four-state, copy-limit, idle-ratio, floorplan, SLVT share and view checks.
- Open: one register clock pin at 66.1 ps of slew at TT (the root gate's enable flop, limit 60). It needs a buffer of its own, and so a new detailed route of the whole block, which in the ECO stage took two hours for two passes and then stopped with DRT-1231 on a pin that no edit touched, in two runs. Our own peak check also finds the BIST part of the peak run dropping 2.40% on VDD and 2.77% on VSS against 2.4%, at the BIST data value's buffer tree by the macros' write-data pins (the sign-off IR check judges the traffic part, which draws more, and passes).
- The committed flow has moved on since: the route stage gives the enable flop a clock buffer of its own before global routing, a third attempt at that miss (run record "Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone"). On a fresh clone and a new machine that flow routed to no violation, and the ECO stage's own session at TT found no register clock pin over 57 ps of slew. Until its sign-off run lands, the figures below stay those of the fifth pass.
- `make signoff` ran over a kept build folder with content stamps (only the ECO stage and what follows were rebuilt), not from a clean checkout, which would take more than five hours, most of it in detailed routing.

## RTL freeze

The RTL was frozen at commit 99a4a5e. It has changed once since, at commit 4b2c9b9, for a reason from the first sign-off run: `front_slot` drove 1,841 loads and `op_depth` 458, and the setup miss and most slew misses sat behind the buffers that fed them. Each now has a register for each reading unit, and the function is unchanged (bench, coverage and mutants as below). The outline was derived from the detailed placement of that RTL: 18,738 um2 of placed cells, taps and macros at 53% utilization need 35,354 um2 of core, which at 1.5:1 and in whole rows and sites is 230.472 x 153.630 um (plan, Outline). A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Message interval, 4 KB, 128 fields, 16 edits | at most 400 cycles | 345 cycles | `make signoff` (sign-off bench), run record "Fifth pass" | a54eb6a |
| Bench runs on RTL | all pass | 17 of 17 items | `make signoff` (sign-off bench) | a54eb6a |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor (AHB address bit 9 during an ERROR response) never reaches an output under legal inputs | `make signoff` (sign-off mutants) | a54eb6a |
| Line and branch coverage, in CI | 90% each | 98.4% lines, 98.2% branches | `make signoff` (sign-off coverage) | a54eb6a |
| Bench runs on the synthesized and final netlists, MBIST on every macro through TAP and AHB-Lite, and a fault flagged in each | all pass | 24 of 24; BIST on the final netlist is `final/test=mbist` (all 11 pass, read through TAP and AHB-Lite) and `final/test=mbist_fail` (each macro in turn gets a stuck read bit and is flagged alone) | `make signoff` (sign-off gatesim) | a54eb6a |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make signoff` (`make fourstate`) | a54eb6a |
| Scan shift through all 32 chains of the final netlist | every bit | PASS, chains of 354 and 355 | `make signoff` (`make scan-shift`) | a54eb6a |
| Utilization at the outline | 53% | 53.0% placed (cells, taps and macros over the core) | `make signoff` (`make check-floorplan`) | a54eb6a |
| Die area (goal at RTL freeze) | 36,230 to 36,250 um2 | 36,241.7 um2 (232.632 x 155.790 um) | `make signoff` (sign-off goals) | a54eb6a |
| SLVT share of cells | at most 35% | 6.0% of cells, 4.1% of cell area | `make signoff` (`make cell-mix`) | a54eb6a |
| Setup in func and mbist at SS | no violation | +28.0 ps (shift +2,537 ps) | `make signoff` (sign-off slack), runs/worst-paths.rst | a54eb6a |
| Hold in func, shift and mbist at SS, TT and FF | no violation | +1.0 ps at worst (`scan_in[20]`, func, mbist and shift at SS); `rst_core_n` in shift +2.0 ps at FF | `make signoff` (sign-off slack), runs/worst-paths.rst | a54eb6a |
| Port registers within 50 ps of the mean clock arrival | every corner | +45.5 ps at SS (sign-off), +40.5 ps by our own check | `make signoff` (sign-off clocks, `make clock-tree`) | a54eb6a |
| Clock-pin slew at TT | at most 60 ps | **66.1 ps on one pin** (`u_clock_island.gate_enable`) | `make signoff` (sign-off clocks, `make clock-tree`) | a54eb6a |
| Static IR drop at 1.25 times peak | at most 3% (2.4% at peak) | 1.54% VDD, 1.94% VSS at peak; **BIST part 2.40% VDD, 2.77% VSS** | `make signoff` (sign-off ir, `make power-peak`) | a54eb6a |
| Power at peak (estimate, SRAMs at their stated figures) | the larger of traffic and BIST | traffic 77.94 mW, BIST on all 11 macros 74.59 mW | `make signoff` (`make power-peak`) | a54eb6a |
| Idle to full-load cell power, TT, from the bench's idle and sustained runs | at most 15% | 1.8% (0.340 mW against 18.951 mW) | `make signoff` (`make idle-ratio`) | a54eb6a |
| Copy latency from buffer read to output | 8 cycles | within 8; the check fails on a merger 9 or 10 cycles late and on an age counter too narrow for COPY_LATENCY | `make signoff` (`make copy-limit`, also in CI) | a54eb6a |
| DRC and LVS | no error beyond a stock block's | pass (DRC on 77 of 384 windows, LVS by connectivity) | `make signoff` (sign-off drc, lvs) | a54eb6a |
| Hand-off views read back | every view loads, models within 10 ps (functional) and 30 ps (scan) of the block | pass; 8.5 ps and 14.9 ps at most | `make signoff` (`make check-views`) | a54eb6a |

Every figure comes from one `make signoff THREADS=8` on the build of commit a54eb6a and the run record "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop". Its sign-off run gave SIGNOFF OPEN with the one clock-pin miss and wrote `runs/signoff.csv`. `make signoff` itself exits with 1, on that pin (`make clock-tree` at TT) and on the BIST part's drop (`make power-peak`).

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

Every miss of the sign-off run stands in `signoff/pending` with its figure. In short:

- Clock-pin slew: 66.1 ps at TT on the root gate's enable flop, which the plan fixes beside the clock pin while the rest of the ungated island sits 60 to 95 um west, on the same leaf net. A buffer of its own is the fix. No threshold swap reaches it. With new cells the ECO stage routes the whole block again (`ECO_NEW_CELLS = 1`); in two runs that route spent two hours in its first two passes (in the router's source, passes that keep the existing wires) and stopped in its third with DRT-1231 on `u_emit.u_merger.u_skid.ring_data[1][112]`, which no edit touched. The stage now retries after DRT-1231, but that retry has not run, and a route would take longer than a pass allows, so new cells stay off. The better fix is at the tree stage: a leaf of its own for the enable flop at the root gate.
- Our own peak check: the BIST part of the peak run drops 2.40% on VDD and 2.77% on VSS against 2.4% at peak, at two buffers on the macros' write data. The per-cell power of both parts puts the cause at the BIST data value, which one AND2 and 29 buffers carry to 608 gates at the macros' data pins and which toggles for all macros together (power note, Static IR drop). A denser mesh there or a data value registered in each wrapper would need a new floorplan or RTL change; neither was tried. The sign-off IR check judges the traffic part, the specification's peak, at 1.54% and 1.94%.
- Hold margin: hold passes by 1.0 ps at worst (`scan_in[20]` into `u_edit_path.edit_parent_ordinal[0]`, SS), not by the 15 ps that the flow keeps before routing. The margin was spent between global route and the routed extraction, and the root gate's driver in RVT, which closes the shift hold, took 2.3 ps of it from this path.
- One mutant survives (the bars allow it): AHB address bit 9 held during an ERROR response, which never reaches an output under legal inputs.
- The four-state check cannot show a clock gate that is closed during reset, because Icarus treats a clock that moves through X as an edge. Sign-off's gatesim runs the bench on the final netlist from random starts, which covers that case.
- Not judged by any check: the SRAM timing and power are the kit's typical-only stand-ins and the requirements' stated figures; DRC runs on 77 of 384 windows; ASAP7 has no LVS deck and no antenna rules; power counts no glitches.
