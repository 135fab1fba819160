#!/bin/bash
# SBY task runner for the survivor proofs

# Run one task of an SBY file into $out and set result to its status
# A task without a status file, a crash or a time-out is never a pass.
run_task() {
  local sby_file=$1
  local task=$2
  local start
  start=$(date +%s)
  echo "formal: task $task started"
  (cd formal && timeout 600 sby -f -d "../$out/$task" "$sby_file" "$task" > "../$out/$task.log" 2>&1)
  local status
  status=$(cat "$out/$task/status" 2>/dev/null || echo "NO STATUS")
  echo "formal: task $task: $status after $(( $(date +%s) - start )) s, log in $out/$task.log"
  grep -h "summary:" "$out/$task.log" | sed 's/^.*summary: /formal:   /'
  result=$status
}
