#!/usr/bin/env bash
# Copies the RTL, applies the ECO's patches to the copy and writes the ECO's design.json beside it.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/eco}
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl "$out/src/"

for change in eco/*.patch; do
    patch --silent --no-backup-if-mismatch --forward -d "$out/src" -p1 <"$change" || {
        echo "error: $change does not apply to the RTL"
        exit 1
    }
done

python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/src/{name}" for name in design["files"]]
with open(f"{out}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "ECO sources in $out/src: $(ls eco/*.patch | xargs -n1 basename | tr '\n' ' ')"
