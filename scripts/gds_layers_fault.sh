#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

base=${1:?give the base GDS}
out=build/gds_layers
python=${PYTHON_EXE:-python3}
mkdir -p "$out"

# MOVE ONE CELL
"$python" - "$base" "$out/moved.gds" <<'PYTHON' || { echo "GDS LAYERS FAULT NOT SHOWN"; exit 1; }
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
site = round(0.054 / layout.dbu)  # asap7sc7p5t site width, um
logic = re.compile(r"^(?!FILLER|DECAP|TAPCELL).*_ASAP7_75t_[A-Z]+$")

for instance in top.each_inst():
    if logic.match(instance.cell.name):
        break
else:
    sys.exit(f"error: no logic cell in {top.name}")
print(f"moved {instance.cell.name} at {instance.dcplx_trans.disp} by {site * layout.dbu} um")
instance.transform(db.Trans(site, 0))
layout.write(sys.argv[2])
PYTHON

# CHECK MUST FAIL
"$python" scripts/gds_layers.py "$base" "$out/moved.gds" --metal-only --json "$out/moved.json" | tee "$out/moved.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 1 ] && grep -q '^METAL-ONLY FAIL: base layers changed: [A-Z]' "$out/moved.log" \
        && ! grep -q '^METAL-ONLY PASS' "$out/moved.log"; then
    echo "GDS LAYERS FAULT CAUGHT"
    exit 0
fi
echo "GDS LAYERS FAULT NOT SHOWN: exit $status, no base layer named"
exit 1
