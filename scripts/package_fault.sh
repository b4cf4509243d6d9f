#!/usr/bin/env bash
# A copy of the hand-off package with one pin of the abstract moved to the east edge, which the
# package check must fail, on the manifest and on the abstract read back.
set -uo pipefail
cd "$(dirname "$0")/.."

# Another package (the speed grade 1100's) is given as: package_fault.sh PACKAGE WORK NOTE..., with
# WORK the folder for its bad copy and check, and NOTE the documents and pictures that it must hold.
package=${1:-build/package}
work=${2:-build}
notes=()
if [ $# -gt 2 ]; then
    notes=(--notes "${@:3}")
fi
copy=$work/package-fault
log=$work/package-fault.log
pin='s_axis_tdata\[0\]'

if [ ! -f "$package/MANIFEST" ]; then
    echo "error: no $package/MANIFEST: run make package first"
    echo "PACKAGE FAULT NOT SHOWN"
    exit 1
fi
rm -rf "$copy" "$work/package-fault-check"
cp -a "$package" "$copy"

# MOVE ONE PIN
width=$(awk '$1 == "SIZE" { print $2; exit }' "$copy/jihlava_psr.lef")
awk -v width="$width" -v pin="  PIN $pin" '
    $0 ~ "^" pin "$" { inside = 1 }
    inside && $1 == "RECT" && !moved { $2 = width - 0.384; $4 = width; moved = 1; $0 = "        " $0 }
    /^  END / { inside = 0 }
    { print }
    END { if (!moved) exit 1 }' "$package/jihlava_psr.lef" >"$copy/jihlava_psr.lef" || {
    echo "error: no pin $pin in $package/jihlava_psr.lef"
    echo "PACKAGE FAULT NOT SHOWN"
    exit 1
}
diff "$package/jihlava_psr.lef" "$copy/jihlava_psr.lef"

# CHECK MUST FAIL
python3 scripts/check_package.py --package "$copy" --work "$work/package-fault-check" "${notes[@]}" | tee "$log"
if grep -q '^PACKAGE CHECK FAIL' "$log" \
        && grep -q 'jihlava_psr.lef differs from MANIFEST' "$log" \
        && grep -q '^VIEWS CHECK FAIL' "$log"; then
    echo "PACKAGE FAULT CAUGHT"
    exit 0
fi
echo "PACKAGE FAULT NOT CAUGHT"
exit 1
