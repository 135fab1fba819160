#!/usr/bin/env bash
# Floorplan check on a bad database

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
good=$(realpath "${1:-$root/build/flow/results/asap7/lumut_fh/banks${BANKS:-20}/3_3_place_gp.odb}")
work=$root/build/constraints/floorplan_bad
mkdir -p "$work"

# Turn a macro, move a pin and clock a spare flop in a copy of the database
openroad -python -no_splash -exit "$root/tests/floorplan/make_bad_database.py" "$good" "$work/bad.odb" 2>&1 | grep -v ORD-0039 || exit 1

# Run the check, which must fail on all three
openroad -python -no_splash -exit "$root/flow/check_floorplan.py" --odb "$work/bad.odb" 2>&1 | grep -v ORD-0039 | tee "$work/check.log"
status=0
grep -q "^FAIL  macro orientation:" "$work/check.log" || status=1
grep -q "^FAIL  pin sides:" "$work/check.log" || status=1
grep -q "^FAIL  no functional flop without scan: 1 plain flops" "$work/check.log" || status=1
grep -q "^FLOORPLAN CHECK FAIL" "$work/check.log" || status=1
if [[ $status == 0 ]]; then
  echo "BAD FLOORPLAN CAUGHT: the check failed on the turned macro, the moved pin and the clocked spare flop"
else
  echo "BAD FLOORPLAN MISSED: the check did not fail on all three faults"
fi
exit $status
