# Jihlava-PSR

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. A message enters on a 256-bit AXI4-Stream, up to 16 field edits (set, clear or replace, by schema path and ordinal) enter on a 64-bit edit stream, and the rewritten message leaves on a second 256-bit stream. Untouched spans and unknown fields are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. Software loads the schema table over AHB-Lite, and memory BIST runs March C- on all 11 SRAM macros from the IEEE 1149.1 test access port. The block is flat ASAP7, signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](runs/placed.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow through placement have landed. Clock tree, routing, GDS and the full sign-off run are open (see Open items).

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Message interval, 4 KB, 128 fields, 16 edits | at most 400 cycles | 345 cycles | `make function`, `+test=sustained` | 99a4a5e |
| Bench runs on RTL | all pass | 12 of 12 (17 items) | `make function` | e3dc54a |
| Mutants caught | 26 of 30 and 14 of 20 | passed, 5 survivors | `make function` | e3dc54a |
| Line and branch coverage | 90% each | passed | `make function` | e3dc54a |
| Synthesized cells, PARSER_LANES = 1 | planned 48,000, corrected to 52,000 | 51,766 | runs/synth-parser-lanes.rst | 99a4a5e |
| Control outputs known after reset (Icarus) | none unknown | none unknown | `make fourstate` | e3dc54a |
| Utilization at the outline | 53% | 51.5% | `make check-floorplan`, runs/place-trial.rst | e3dc54a |
| Placed setup WNS on clk_core at SS, ideal clocks | no worse than -50 ps | +15.4 ps, TNS 0 | runs/place-trial.rst | e3dc54a |
| SLVT share of cells | at most 35% | 6.7% placed | runs/place-trial.rst | e3dc54a |
| Setup and hold in func, shift and mbist at SS and FF | no violation | not run (trial tree: hold -126 ps) | runs/place-trial.rst | |
| Static IR drop at 1.25 times peak | at most 3% (2.4% at peak) | not run | | |
| Idle to full-load cell power | at most 15% | not run | | |
| Memory BIST on the final netlist | every macro passes, a failing one is flagged | RTL only (`+test=mbist`, `+test=mbist_fail`) | `make function` | e3dc54a |

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/jihlava_psr.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make signoff` (the whole sign-off on a routed block), `make cases` (regenerates the bench's vectors from the reference model and checks them).

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog, as installed on the machine.
- Python 3.11, standard library only, for the reference model and the project's own checks.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `jihlava_psr` |
| `tb/` | the self-checking testbench, SRAM models with their fault hook, the four-state bench |
| `model/` | the reference model, the vector generator and its self-test |
| `tests/cases/` | generated vectors, one folder per bench run |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | synthesis, floorplan, power grid, placement, clock and finishing scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the floorplan notes and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- Clock tree, routing, antenna repair, fill and GDS, then the full sign-off run in every mode at SS, TT and FF.
- Scan chains are stitched in the flow but the scan shift simulation through every chain is not written yet.
- The four-state check cannot show a clock gate that is closed during reset, because Icarus treats a clock that moves through X as an edge. Gate-level simulation from random starts (signoff's gatesim) covers that case once a netlist is signed off.
- Five mutants survive (signoff's bars allow the number): a lane-1 parser payload bit, the index writer's parent code (written into the index and never read back), an AHB address bit held during an ERROR response, the parser's field-past-message-end compare, and the in-range gate of one patch value macro in BIST. Each needs a better test.
- IR drop, idle power ratio and the peak workload power are not measured yet.
- The 8-cycle copy limit of the emit merger is built in (a partial beat leaves when the oldest byte ages), but no bench check or RTL assertion shows it, since the read issue is not visible at the ports.
- Stages are rebuilt by make when an input's date changes, not its content, so a fresh checkout over a kept build folder reruns every stage.
- The SRAM timing views are typical only, so every figure that rests on them (SRAM paths, macro power) is an estimate; the constraints put 10% derate on them.
