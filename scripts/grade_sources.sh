#!/usr/bin/env bash
# SPEED GRADE 1100: SOURCES
# Lays out the grade's sources in OUT (default build/grade1100/src) in the project's own layout, so
# that the flow's hooks, which read rtl/, constraints/ and flow/ from the folder above FLOW_DIR, read
# the grade's files there and never release 1.3's:
#   rtl/          release 1.3's RTL with release 1.4's patches (eco/*.patch), then the grade's own
#                 (grade1100/patches/*.patch), in name order
#   constraints/  the grade's SDC (grade1100/constraints) beside the shared port budgets
#                 (constraints/interfaces.tcl, unchanged)
#   grade1100/constraints/  the same SDC under the path that the grade's mbist constraints source
#   flow/         release 1.3's hooks, with release 1.3's settings as base_config.mk, then the grade's
#                 own hooks and settings (grade1100/flow), which replace a hook of the same name
# Files are written only where their content changes, so that the stages' stamps see content alone.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/grade1100/src}
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

cp -r rtl "$stage/"
for change in eco/*.patch grade1100/patches/*.patch; do
    [ -e "$change" ] || continue
    patch --silent --no-backup-if-mismatch --forward -d "$stage" -p1 <"$change" || {
        echo "error: $change does not apply to the RTL"
        exit 1
    }
done

mkdir -p "$stage/constraints" "$stage/grade1100/constraints"
cp constraints/interfaces.tcl "$stage/constraints/"
cp grade1100/constraints/*.sdc "$stage/constraints/"
cp grade1100/constraints/*.sdc "$stage/grade1100/constraints/"

mkdir -p "$stage/flow"
cp flow/* "$stage/flow/"
mv "$stage/flow/config.mk" "$stage/flow/base_config.mk"
cp grade1100/flow/* "$stage/flow/"

test -f "$stage/flow/config.mk" || { echo "error: grade1100/flow/config.mk is missing"; exit 1; }

mkdir -p "$out"
rsync -r --checksum --delete "$stage/" "$out/"
echo "grade 1100 sources in $out: patches $(ls eco/*.patch grade1100/patches/*.patch 2>/dev/null | xargs -n1 basename | tr '\n' ' ')"
echo "grade 1100 hooks of its own: $(ls grade1100/flow | tr '\n' ' ')"
