#!/bin/bash
# Survivor 30 proof

set -u
cd "$(dirname "$0")/.."
out=build/formal/survivor30
mkdir -p "$out"

# Write the mutated parser and ingress from the current RTL
python3 formal/mutate_survivor30.py --out "$out/mutant" || exit 1

source formal/sby_task.sh

# The miter must hold under the reset rule, its covers must be reached, and it must fail once the rule is dropped
run_task survivor30.sby rule
rule=$result
run_task survivor30.sby cover
cover=$result
run_task survivor30.sby short_reset
short_reset=$result

if [[ $rule == PASS* && $cover == PASS* && $short_reset == FAIL* ]]; then
  echo "formal: PASS survivor 30 is equivalent at the parser's outputs under the reset rule, and differs without it"
  exit 0
fi
echo "formal: FAIL expected PASS, PASS and FAIL for rule, cover and short_reset, got $rule, $cover and $short_reset"
exit 1
