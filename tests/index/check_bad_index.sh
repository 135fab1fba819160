#!/usr/bin/env bash
# Variable-index check on RTL whose event queue is six entries deep

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bad=$root/build/index_check/bad_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp "$root"/rtl/*.sv "$bad"/

# Give the event queue six entries, so that its three-bit read pointer can pass the last one
python3 - "$bad/lumut_book.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "  localparam int EVENT_DEPTH = 8;"
if old not in text:
    sys.exit("check_bad_index: the event queue depth was not found")
open(path, "w").write(text.replace(old, "  localparam int EVENT_DEPTH = 6;"))
PY
[[ $? == 0 ]] || exit 1

# The check must fail on this copy, on the queue's read
cd "$root"
python3 scripts/index_check.py --rtl "$bad" --work build/index_check/bad | tee build/index_check/bad.log
if ! grep -Eq "^index_check: .*/lumut_event_queue.sv:[0-9.-]* \\\$(bmux|shiftx) .*: reads X" build/index_check/bad.log ||
   ! grep -q "^INDEX CHECK FAIL: 1 of" build/index_check/bad.log; then
  echo "SHORT QUEUE MISSED: the index check did not find the event queue's read past its entries"
  exit 1
fi
echo "SHORT QUEUE CAUGHT: the index check failed on an event queue shorter than its pointer's range"
