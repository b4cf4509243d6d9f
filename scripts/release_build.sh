#!/usr/bin/env bash
# RELEASE BUILD
# Builds and signs off every block of the release from this checkout in one build folder: release
# 1.3's block, release 1.4's change on it, and the speed grade 1100, then the release bars of release
# 1.4 and of the grade. It runs the blocks' flows side by side where memory allows and ends with the
# one make signoff that judges them all:
#   1. release 1.3's block to GDS (make final), and beside it the grade to its global route;
#   2. the grade's detailed route once release 1.3's has ended, since each takes about 28 GB of the
#      48; release 1.4's ECO stage (about 4 GB) runs beside it once release 1.3's block is final;
#   3. make signoff, which finds every block built and runs the sign-offs and our own checks;
#   4. make release and make grade-release, side by side.
# Each make writes its own log in build/release/. Two makes never share a stamp: release 1.3's and
# 1.4's stages stamp in build/stamps, the grade's in build/grade1100/stamps. make -j is not used on
# the stages, because the flow's own make gets several stage goals on one line with no order among
# them. Exits 1 as soon as a step fails, with the time taken so far.
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}
out=build/release
mkdir -p "$out"
started=$(date +%s)
date -u >"$out/start"
touch "$out/start"

elapsed() { echo "$(( ($(date +%s) - started) / 60 )) min"; }
fail() { echo "RELEASE BUILD FAIL: $1 after $(elapsed); see $out"; date -u >"$out/end"; exit 1; }

# 1. RELEASE 1.3'S BLOCK, AND THE GRADE TO ITS GLOBAL ROUTE
make final THREADS="$THREADS" >"$out/final.log" 2>&1 &
base=$!
make grade-grt THREADS="$THREADS" >"$out/grade-grt.log" 2>&1 || fail "the grade's flow to its global route"
echo "grade at its global route after $(elapsed)"

# 2. THE GRADE'S DETAILED ROUTE AFTER RELEASE 1.3'S
detailed=build/flow/results/asap7/jihlava_psr/base/5_2_detailed.odb
while [ -z "$(find "$detailed" -newer "$out/start" 2>/dev/null)" ]; do
    kill -0 "$base" 2>/dev/null || break
    sleep 30
done
[ -n "$(find "$detailed" -newer "$out/start" 2>/dev/null)" ] || { wait "$base"; fail "release 1.3's block before its detailed route ended"; }
echo "release 1.3's detailed route done after $(elapsed)"
make grade-final THREADS="$THREADS" >"$out/grade-final.log" 2>&1 &
grade=$!
wait "$base" || fail "release 1.3's block (make final)"
echo "release 1.3's block final after $(elapsed)"
make eco THREADS="$THREADS" >"$out/eco.log" 2>&1 || fail "release 1.4's ECO (make eco)"
echo "release 1.4's block final after $(elapsed)"
wait "$grade" || fail "the grade's block (make grade-final)"
echo "the grade's block final after $(elapsed)"

# 3. SIGN-OFF OF EVERY BLOCK AND OUR OWN CHECKS
make signoff THREADS="$THREADS" >"$out/signoff.log" 2>&1 || fail "make signoff"
echo "make signoff done after $(elapsed)"

# 4. RELEASE BARS
make release THREADS="$THREADS" >"$out/release.log" 2>&1 &
release=$!
make grade-release THREADS="$THREADS" >"$out/grade-release.log" 2>&1 || { wait "$release"; fail "the grade's release bars"; }
wait "$release" || fail "release 1.4's release bars"
date -u >"$out/end"
echo "RELEASE BUILD PASS after $(elapsed)"
