#!/usr/bin/env bash
# Bad inputs that the base-inputs check must fail: copies of this checkout's release 1.3 inputs with
# (1) the clock period of constraints/func.sdc set to the grade's, (2) a hook added to flow/, and
# (3) a line of the Makefile changed. Exits 1 if the check passes any of them, or fails on the copy
# as it is.
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fresh() {
    rm -rf "$work/copy"
    mkdir -p "$work/copy/scripts" "$work/copy/signoff"
    cp -r rtl constraints flow eco design.json Makefile "$work/copy/"
    cp scripts/eco_sources.sh "$work/copy/scripts/"
    cp signoff/jihlava_psr.toml signoff/jihlava_psr_eco.toml signoff/jihlava_psr.limits.toml "$work/copy/signoff/"
}

status=0
fresh
if ! python3 scripts/base_inputs.py --root "$work/copy" >"$work/log" 2>&1; then
    cat "$work/log"; echo "base-inputs fault: the unchanged copy fails"; status=1
fi

expect_fail() {
    local name=$1
    if python3 scripts/base_inputs.py --root "$work/copy" >"$work/log" 2>&1; then
        cat "$work/log"; echo "base-inputs fault: $name: PASSED, expected a failure"; status=1
    else
        echo "base-inputs fault: $name: caught ($(grep -m1 '^FAIL' "$work/log"))"
    fi
}

fresh
sed -i 's/-period 1000 \[get_ports clk_core\]/-period 909 [get_ports clk_core]/' "$work/copy/constraints/func.sdc"
expect_fail "period changed in constraints/func.sdc"

fresh
echo "# a hook" >"$work/copy/flow/extra.tcl"
expect_fail "hook added to flow/"

fresh
sed -i 's/^ECO_PORT_TARGET ?= 30/ECO_PORT_TARGET ?= 35/' "$work/copy/Makefile"
expect_fail "ECO setting changed in the Makefile"

exit $status
