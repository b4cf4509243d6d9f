#!/usr/bin/env bash
# Four-state reset check in Icarus on the RTL (or on a netlist given as $1).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"

if [ $# -ge 1 ]; then
    design_files=("$@")
else
    mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

models=(tb/psr_fault_pkg.sv tb/models/*.sv)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

iverilog -g2012 -o "$out/fourstate.vvp" -s psr_fourstate_tb \
    "${models[@]}" -v "$cells" "${design_files[@]}" tb/psr_fourstate_tb.sv >"$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "FOURSTATE FAIL: Icarus did not compile the design"
    exit 1
}

timeout 600 vvp -n "$out/fourstate.vvp" >"$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v "^VCD" | tail -20

grep -q "^FOURSTATE PASS" "$out/run.log"
