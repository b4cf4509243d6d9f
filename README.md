# Jihlava-PSR

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. A message enters on a 256-bit AXI4-Stream, up to 16 field edits (set, clear or replace, by schema path and ordinal) enter on a 64-bit edit stream, and the rewritten message leaves on a second 256-bit stream. Untouched spans and unknown fields are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. Software loads the schema table over AHB-Lite, and memory BIST runs March C- on all 11 SRAM macros from the IEEE 1149.1 test access port. The block is flat ASAP7, signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Routed layout](runs/routed.png)

**SIGNOFF PASS.** The present block is the RTL and constraints of release 1.0 with the flow of commit 7683a35 (run record "Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone"). `make signoff THREADS=8` in a fresh clone with an empty build folder built it to GDS, and its first step, `signoff run signoff/jihlava_psr.toml --record`, gave **SIGNOFF PASS: 27 checks pass**, with an empty `signoff/pending`. That run was in a clone without the locked limits beside it, so its `lock` check had nothing to compare (N/A); `signoff run signoff/jihlava_psr.toml --only lock` in the project checkout passed. No `--release` run was made on this block.

- Closed: setup +31.0 ps in func and mbist at SS; hold in func, shift and mbist at every corner (+1.8 ps at worst, `rst_core_n` in shift at FF); port registers within 50 ps of the mean arrival at every corner (45.9 ps at SS); register clock-pin slew at most 50.6 ps at TT (limit 60), which closes the fifth pass's last miss, the root gate's enable flop at 66.1 ps, by a clock buffer of its own made before global routing; slew and capacitance; static IR drop at peak (1.54% VDD, 1.94% VSS against 2.4%); routing, DRC, LVS, the RTL match, equivalence, crossings, the bench on RTL and on both netlists, coverage and mutants, the die area goal; and our own floorplan, SLVT share and clock-tree checks.
- Open in our own checks: see the table and Open items (the BIST part of the peak run, the hold margin).
- How the run was made: the clone was at commit f0adbc1 when the stages up to the clock tree were built; the run was then stopped, the clone moved to commits whose changes lie in the route stage and after (a9d1ac1, then 7683a35, which only empties the pending list), and `make signoff` started again, which rebuilt from global routing. Those stages' inputs are the same at both commits, so they are what a clean checkout of 7683a35 builds; a single uninterrupted `make signoff` of that commit was not run (it takes about six hours here, 4 h 49 min of it in detailed routing).

## RTL freeze

The RTL was frozen at commit 99a4a5e. It has changed once since, at commit 4b2c9b9, for a reason from the first sign-off run: `front_slot` drove 1,841 loads and `op_depth` 458, and the setup miss and most slew misses sat behind the buffers that fed them. Each now has a register for each reading unit, and the function is unchanged (bench, coverage and mutants as below). The outline was derived from the detailed placement of that RTL: 18,738 um2 of placed cells, taps and macros at 53% utilization need 35,354 um2 of core, which at 1.5:1 and in whole rows and sites is 230.472 x 153.630 um (plan, Outline). A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Message interval, 4 KB, 128 fields, 16 edits | at most 400 cycles | 345 cycles | `make signoff` (sign-off bench), run record "Sixth pass" | 7683a35 |
| Bench runs on RTL | all pass | 17 of 17 items | `make signoff` (sign-off bench) | 7683a35 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor (AHB address bit 9 during an ERROR response) never reaches an output under legal inputs | `make signoff` (sign-off mutants) | 7683a35 |
| Line and branch coverage, in CI | 90% each | 98.4% lines, 98.2% branches | `make signoff` (sign-off coverage) | 7683a35 |
| Bench runs on the synthesized and final netlists, MBIST on every macro through TAP and AHB-Lite, and a fault flagged in each | all pass | 24 of 24; BIST on the final netlist is `final/test=mbist` (all 11 pass, read through TAP and AHB-Lite) and `final/test=mbist_fail` (each macro in turn gets a stuck read bit and is flagged alone) | `make signoff` (sign-off gatesim) | 7683a35 |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make ci` (`make fourstate`), CI run of a9d1ac1; not rerun in the sixth pass's `make signoff`, which was stopped before it | a9d1ac1 |
| Scan shift through all 32 chains of the final netlist | every bit | PASS on the fifth pass's block; not rerun on the sixth pass's block | `make signoff` (`make scan-shift`), fifth pass | a54eb6a |
| Utilization at the outline | 53% | 53.0% placed (cells, taps and macros over the core) | `make signoff` (`make check-floorplan`) | 7683a35 |
| Die area (goal at RTL freeze) | 36,230 to 36,250 um2 | 36,242 um2 (232.632 x 155.790 um) | `make signoff` (sign-off goals) | 7683a35 |
| SLVT share of cells | at most 35% | 6.0% of cells, 4.1% of cell area | `make signoff` (`make cell-mix`) | 7683a35 |
| Setup in func and mbist at SS | no violation | +31.0 ps (shift +2,538 ps) | `make signoff` (sign-off slack), runs/worst-paths.rst | 7683a35 |
| Hold in func, shift and mbist at SS, TT and FF | no violation | +1.8 ps at worst (`rst_core_n` in shift at FF); func +10.5 ps at SS, +16.0 at TT, +6.6 at FF; mbist +9.3 at FF | `make signoff` (sign-off slack), runs/worst-paths.rst | 7683a35 |
| Port registers within 50 ps of the mean clock arrival | every corner | 45.9 ps at SS (sign-off), +31.0 ps by our own check | `make signoff` (sign-off clocks, `make clock-tree`) | 7683a35 |
| Clock-pin slew at TT | at most 60 ps | 50.6 ps (sign-off and our own check), 0 of 11,381 pins over | `make signoff` (sign-off clocks, `make clock-tree`) | 7683a35 |
| Static IR drop at 1.25 times peak | at most 3% (2.4% at peak) | 1.54% VDD, 1.94% VSS at peak (sign-off, traffic part); BIST part not rerun on this block (fifth pass: **2.40% VDD, 2.77% VSS**) | `make signoff` (sign-off ir); `make power-peak`, fifth pass | 7683a35 |
| Power at peak (estimate, SRAMs at their stated figures) | the larger of traffic and BIST | traffic 77.91 mW (sign-off power); BIST not rerun (fifth pass 74.59 mW) | `make signoff` (sign-off power); `make power-peak`, fifth pass | 7683a35 |
| Idle to full-load cell power, TT, from the bench's idle and sustained runs | at most 15% | 1.8% on the fifth pass's block; not rerun on the sixth pass's block | `make signoff` (`make idle-ratio`), fifth pass | a54eb6a |
| Copy latency from buffer read to output | 8 cycles | within 8; the check fails on a merger 9 or 10 cycles late and on an age counter too narrow for COPY_LATENCY | `make ci` (`make copy-limit`), CI run of a9d1ac1 | a9d1ac1 |
| DRC and LVS | no error beyond a stock block's | pass (DRC: 258 rules on 77 of 384 windows, LVS by connectivity) | `make signoff` (sign-off drc, lvs) | 7683a35 |
| Hand-off views read back | every view loads, models within 10 ps (functional) and 30 ps (scan) of the block | pass on the fifth pass's block (8.5 ps and 14.9 ps); not rerun on the sixth pass's block | `make signoff` (`make check-views`), fifth pass | a54eb6a |

Every figure with commit 7683a35 comes from one `make signoff THREADS=8` of the sixth pass, run record "Sixth pass: the enable flop's clock buffer before global routing, from a fresh clone". Its sign-off run gave SIGNOFF PASS and wrote `runs/signoff.csv`. The `make signoff` was stopped after our own floorplan, SLVT share and clock-tree checks had passed, while it wrote the hand-off views; the views, peak-power, scan-shift and idle-ratio checks did not run on this block, and their rows give the fifth pass's block (flow of commit a54eb6a, which differs from this one from global routing on) until they are run again.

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

`signoff/pending` is empty: the sixth pass's sign-off run passed every check. What our own checks and the requirements still leave open:

- Our own peak check, last run on the fifth pass's block: the BIST part of the peak run dropped 2.40% on VDD and 2.77% on VSS against 2.4% at peak, at two buffers on the macros' write data. The per-cell power of both parts puts the cause at the BIST data value, which synthesis keeps in one register (the wrappers' equal registers merged), and which one AND2 and 29 buffers carry to 608 gates at the macros' data pins, toggling for all macros together (power note, Static IR drop). A denser mesh there or a data value kept in each wrapper would need a new floorplan or a synthesis change; neither was tried. The sign-off IR check judges the traffic part, the specification's peak, at 1.54% and 1.94%.
- Not rerun on the sixth pass's block: the hand-off views and their check, the peak-power check, the scan shift and the idle ratio (the `make signoff` was stopped while it wrote the views). Their figures are the fifth pass's.
- Hold margin: hold passes by 1.8 ps at worst (`rst_core_n` into the reset synchronizer's first stage, shift, FF) and func by 6.6 ps at FF, not by the 15 ps that the flow keeps before routing. The margin is spent between global route and the routed extraction and by the ECO's clock swaps for the port registers; buffers after routing need a detailed route of the whole block in the ECO stage (`ECO_NEW_CELLS = 1`), which stopped with DRT-1231 in two earlier runs and stays off.
- One uninterrupted `make signoff` from a clean checkout of the final commit was not run; the sixth pass's was stopped once after the clock tree and restarted from global routing (run record, How the run was made).
- One mutant survives (the bars allow it): AHB address bit 9 held during an ERROR response, which never reaches an output under legal inputs.
- The four-state check cannot show a clock gate that is closed during reset, because Icarus treats a clock that moves through X as an edge. Sign-off's gatesim runs the bench on the final netlist from random starts, which covers that case.
- Not judged by any check: the SRAM timing and power are the kit's typical-only stand-ins and the requirements' stated figures; DRC runs on 77 of 384 windows; ASAP7 has no LVS deck and no antenna rules; power counts no glitches.
