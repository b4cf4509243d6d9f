#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/saturation.sh [--expect-fail] [RTL_FOLDER | NETLIST.v]"
    echo "With no argument the ECO's RTL is made in build/eco by scripts/eco_sources.sh and run."
    echo "With --expect-fail the run passes only when ERROR_COUNT passing its top is the only miss."
    exit 2
}

expect_fail=0
target=""
while [ $# -gt 0 ]; do
    case $1 in
        --expect-fail) expect_fail=1 ;;
        -h | --help) usage ;;
        -*) usage ;;
        *)
            [ -z "$target" ] || usage
            target=$1
            ;;
    esac
    shift
done

out=${SATURATION_OUT:-build/saturation}
time_limit=${SATURATION_TIMEOUT:-900}
bench_files=(eco/psr_saturation_tb.sv tb/psr_tb_stream_source.sv tb/psr_tb_stream_sink.sv
    tb/psr_tb_ahb_master.sv tb/psr_tb_tap_master.sv)
models=(tb/psr_fault_pkg.sv tb/models/*.sv)

give_up() {
    echo "SATURATION FAIL: $1"
    exit 1
}

if [ -z "$target" ]; then
    scripts/eco_sources.sh build/eco >/dev/null || give_up "the ECO's patches do not apply"
    target=build/eco/src/rtl
fi
[ -e "$target" ] || give_up "no RTL folder or netlist at $target"
for name in "${bench_files[@]}" "${models[@]}"; do
    [ -f "$name" ] || give_up "missing bench file $name"
done

mkdir -p "$out"
started=$(date +%s)

# RTL IN VERILATOR
if [ -d "$target" ]; then
    design_files=()
    while read -r name; do
        file="$target/$(basename "$name")"
        [ -f "$file" ] || give_up "missing design file $file"
        design_files+=("$file")
    done < <(python3 scripts/design_files.py)

    # The RTL's clock gates are kit cells, which need a two-state model here.
    cat >"$out/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

    echo "RTL: $target"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -j 4 --build-jobs 4 --x-initial unique --x-assign unique --top-module psr_saturation_tb \
        --Mdir "$out/obj" -o bench "${models[@]}" "$out/icg.sv" "${design_files[@]}" \
        "${bench_files[@]}" >"$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        give_up "Verilator did not build the bench, see $out/build.log"
    }
    run=("$out/obj/bench" +verilator+seed+1)

# NETLIST IN ICARUS
# The netlist is read and simulated as scripts/scan_shift.py does, with the kit's combinational
# models and that script's sequential models, and the counter flops are found by name.
else
    echo "netlist: $target"
    python3 - "$target" "$out" <<'PYTHON' || give_up "the netlist could not be prepared for simulation"
import re
import sys
from pathlib import Path

sys.path.insert(0, "scripts")
from scan_shift import (MACRO_MODELS, STOCK_CELLS, STOCK_MODELS, Design, Netlist, NetlistError,
                        model_pins, sequential_models, simulation_netlist)

source = Path(sys.argv[1])
out = Path(sys.argv[2])
COUNTERS = ("message", "error", "edit")
FLOP = re.compile(r"\\u_core_regs\.(" + "|".join(COUNTERS) + r")_count\[(\d+)\]\$\S*$")

# Synthesis netlists carry attributes, which the reader does not take, so a copy goes without them.
text = source.read_text()
plain = out / "netlist_plain.v"
plain.write_text(re.sub(r"\(\*.*?\*\)", "", text, flags=re.S))

try:
    sequential_text, sequential_cells = sequential_models()
    (out / "cells_seq.v").write_text(sequential_text)
    pins = model_pins([STOCK_CELLS / name for name in STOCK_MODELS] + MACRO_MODELS)
    for name, ports in sequential_cells.items():
        pins[name + "_ASAP7_75t_R"] = {pin: direction.split()[0] for pin, direction in ports.items()}
    design = Design(Netlist(plain), pins)
except NetlistError as error:
    sys.exit(f"error: {error}")
if design.unmodelled:
    sys.exit(f"error: no simulation model for {', '.join(sorted(design.unmodelled)[:5])}")
simulation_netlist(design, out / "netlist_sim.v")
print(f"cells: {len(design.cells)} with signal pins")

# COUNTER FLOPS
flops = {}
for cell in design.cells:
    match = FLOP.match(cell.name)
    if match:
        flops[(match.group(1), int(match.group(2)))] = cell
for counter in COUNTERS:
    missing = [bit for bit in range(32) if (counter, bit) not in flops]
    if missing:
        sys.exit(f"error: no flop for {counter}_count[{missing[0]}] in u_core_regs")

# Icarus joins a port with the net outside it, so a forced D pin forces its whole net. Every D net
# must therefore reach its flop alone.
for (counter, bit), cell in sorted(flops.items()):
    if "D" not in cell.pins or "CLK" not in cell.pins:
        sys.exit(f"error: {cell.name[1:]} is a {cell.cell} without D and CLK pins")
    loads = design.loads.get(design.net_of(cell, "D"), [])
    if len(loads) != 1:
        sys.exit(f"error: the D net of {cell.name[1:]} has {len(loads)} loads")
print(f"counter flops: {len(flops)}, {', '.join(sorted({cell.cell for cell in flops.values()}))}")

lines = [f"  assign counter_clock = dut.{flops[('error', 0)].name} .CLK;", "", "  task force_counters();"]
for (counter, bit), cell in sorted(flops.items()):
    lines.append(f"    force dut.{cell.name} .D = {counter}_preset[{bit}];")
lines += ["  endtask", "", "  task release_counters();"]
for (counter, bit), cell in sorted(flops.items()):
    lines.append(f"    release dut.{cell.name} .D;")
lines += ["  endtask", ""]
(out / "counter_flops.svh").write_text("\n".join(lines))
PYTHON

    stock=()
    for name in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
        path=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/$name
        [ -f "$path" ] || give_up "missing cell model $path"
        stock+=(-l "$path")
    done
    iverilog -g2012 -DNETLIST -I "$out" -o "$out/bench.vvp" -s psr_saturation_tb "$out/cells_seq.v" \
        "${models[@]}" "${stock[@]}" "$out/netlist_sim.v" "${bench_files[@]}" >"$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        give_up "Icarus did not compile the bench, see $out/build.log"
    }
    run=(vvp -n "$out/bench.vvp")
fi
built=$(date +%s)
echo "build: $((built - started)) s"

# RUN
status=0
timeout "$time_limit" "${run[@]}" >"$out/run.log" 2>&1 || status=$?
echo "run: $(($(date +%s) - built)) s"
grep " reads \|messages sent\|bytes checked\|single-bit presets\|^SATURATION FAIL: [A-Za-z]" "$out/run.log" || true

if [ $status -eq 124 ]; then
    give_up "the simulation ran past $time_limit s"
fi
finished=0
if grep -q "^SATURATION PASS$\|^SATURATION FAIL: [0-9]* errors" "$out/run.log"; then
    finished=1
fi
if [ $finished -eq 0 ]; then
    tail -5 "$out/run.log"
    give_up "the simulation stopped without a verdict (exit $status), see $out/run.log"
fi

# VERDICT
# The expected fault is ERROR_COUNT passing its top, read after the traffic and again after one more
# flagged message. A single-bit miss means a counter that holds too early, which is a different
# fault, so it fails the run here as every other miss does. The bench's error total must equal the
# accepted lines, because the drivers and checkers report in lines of their own.
top_miss="^SATURATION FAIL: counters after traffic: ERROR_COUNT reads"
held_miss="^SATURATION FAIL: flagged message at the top: ERROR_COUNT after one more reads"
total=$(sed -n "s/^SATURATION FAIL: \([0-9]*\) errors.*/\1/p" "$out/run.log")
accepted=$(grep -c "$top_miss\|$held_miss" "$out/run.log" || true)
if [ $expect_fail -eq 0 ]; then
    if grep -q "^SATURATION PASS$" "$out/run.log"; then
        echo "SATURATION PASS"
        exit 0
    fi
    grep "^SATURATION FAIL: [0-9]* errors" "$out/run.log"
    exit 1
fi
if grep -q "$top_miss" "$out/run.log" && [ "$total" = "$accepted" ]; then
    echo "expected fault seen: ERROR_COUNT passed its top"
    exit 0
fi
give_up "ERROR_COUNT passing its top, and no other miss, was expected"
