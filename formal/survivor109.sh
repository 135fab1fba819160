#!/bin/bash
# Survivor 109 proof

set -u
cd "$(dirname "$0")/.."
out=build/formal/survivor109
mkdir -p "$out"

# Write the survivor and its two failing variants from the current RTL
python3 formal/mutate_survivor109.py --out "$out/mutant" || exit 1

source formal/sby_task.sh

# The survivor must be proved from a zero start and after a reset, its covers reached, and both variants must fail
run_task survivor109.sby equivalent
equivalent=$result
run_task survivor109.sby reset_start
reset_start=$result
run_task survivor109.sby cover
cover=$result
run_task survivor109.sby body_stuck0
body_stuck0=$result
run_task survivor109.sby header_stuck1
header_stuck1=$result

if [[ $equivalent == PASS* && $reset_start == PASS* && $cover == PASS* && $body_stuck0 == FAIL* && \
      $header_stuck1 == FAIL* ]]; then
  echo "formal: PASS survivor 109 is equivalent at the ingress outputs, and both variants differ"
  exit 0
fi
echo "formal: FAIL expected PASS, PASS, PASS, FAIL and FAIL for equivalent, reset_start, cover, body_stuck0 and" \
  "header_stuck1, got $equivalent, $reset_start, $cover, $body_stuck0 and $header_stuck1"
exit 1
