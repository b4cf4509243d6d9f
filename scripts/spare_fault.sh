#!/bin/sh
# Two bad copies of the placed block, each of which the spare check must fail for its own reason:
# the lattice group g05, between the index macros and the buffer macros, removed, and one spare's output
# read by a design gate. Given the changed block and its ECO mapping, two more: the block checked as if
# no spare were in use, and a mapping with one input moved to another net.
set -u
odb=${ODB:?give ODB, the placed database}
# PLAN names another group plan than flow/spares.json (the speed grade 1100's).
plan=${PLAN:-flow/spares.json}
status=0

expect() {
  reason=$1
  shift
  output=$(openroad -python -exit -no_splash scripts/spare_check.py --odb "$odb" --plan "$plan" "$@" 2>&1)
  code=$?
  if [ $code -eq 1 ] && printf '%s\n' "$output" | grep -q "^FAIL .*$reason"; then
    echo "caught: $* ($(printf '%s\n' "$output" | grep -m1 "^FAIL .*$reason"))"
  else
    echo "MISSED: $* gave exit $code without 'FAIL ... $reason'"
    printf '%s\n' "$output" | tail -5
    status=1
  fi
}

expect "farther than" --remove-group g05
expect "is read by" --read-output spare_g05_nand2_1

if [ -n "${ECO_ODB:-}" ]; then
  odb=$ECO_ODB
  used=${USED:?give USED, the ECO mapping}
  bad=$(mktemp --suffix=.json)
  python3 - "$used" "$bad" <<'EOF'
import json
import sys

mapping = json.load(open(sys.argv[1]))
first = mapping["used"][0]
pin = sorted(first["inputs"])[0]
first["inputs"][pin] = mapping["used"][1]["output"]
json.dump(mapping, open(sys.argv[2], "w"))
EOF
  expect "is not tied by its group" --inserted "$INSERTED"
  expect "the ECO maps" --inserted "$INSERTED" --used "$bad"
  rm -f "$bad"
fi
exit $status
