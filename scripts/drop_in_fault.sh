#!/usr/bin/env bash
# A bad input that the drop-in check must fail: the candidate's abstract with the first shape of pin
# edit_valid moved by 0.144 um to the right. Usage: drop_in_fault.sh REFERENCE CANDIDATE
# (views folders). Exits 1 if the check passes the moved pin, or fails the candidate as it is.
set -euo pipefail
cd "$(dirname "$0")/.."
reference=$1
candidate=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/drop_in.py --reference "$reference" --candidate "$candidate" >"$work/log" 2>&1 || {
    cat "$work/log"; echo "drop-in fault: the candidate as it is fails"; exit 1; }

python3 - "$candidate/jihlava_psr.lef" "$work/moved.lef" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^\s*PIN edit_valid$.*?^\s*END edit_valid$", text, re.M | re.S)
if not pin:
    sys.exit("drop-in fault: no pin edit_valid in the candidate")
body = pin.group(0)
rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = body[:rect.start()] + f"RECT {x1 + 0.144:.3f} {y1:.3f} {x2 + 0.144:.3f} {y2:.3f} ;" + body[rect.end():]
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
PYTHON

if python3 scripts/drop_in.py --reference "$reference" --candidate "$candidate" --candidate-lef "$work/moved.lef" \
        >"$work/log" 2>&1; then
    cat "$work/log"; echo "drop-in fault: edit_valid moved by 0.144 um: PASSED, expected a failure"; exit 1
fi
echo "drop-in fault: edit_valid moved by 0.144 um: caught ($(grep -m1 '^FAIL' "$work/log"))"
