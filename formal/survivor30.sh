#!/bin/bash
# Survivor 30 proof

set -u
cd "$(dirname "$0")/.."
out=build/formal/survivor30
mkdir -p "$out"

# Write the mutated parser and ingress from the current RTL
python3 formal/mutate_survivor30.py --out "$out/mutant" || exit 1

# Run one task of the proof and print its status
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  echo "formal: task $task started"
  (cd formal && sby -f -d "../$out/$task" survivor30.sby "$task" > "../$out/$task.log" 2>&1)
  local status
  status=$(cat "$out/$task/status" 2>/dev/null || echo "NO STATUS")
  echo "formal: task $task: $status after $(( $(date +%s) - start )) s, log in $out/$task.log"
  grep -h "summary:" "$out/$task.log" | sed 's/^.*summary: /formal:   /'
  result=$status
}

# The miter must hold under the reset rule, its covers must be reached, and it must fail once the rule is dropped
run_task rule
rule=$result
run_task cover
cover=$result
run_task short_reset
short_reset=$result

if [[ $rule == PASS* && $cover == PASS* && $short_reset == FAIL* ]]; then
  echo "formal: PASS survivor 30 is equivalent at the parser's outputs under the reset rule, and differs without it"
  exit 0
fi
echo "formal: FAIL expected PASS, PASS and FAIL for rule, cover and short_reset, got $rule, $cover and $short_reset"
exit 1
