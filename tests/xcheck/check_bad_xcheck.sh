#!/usr/bin/env bash
# Four-state reset check on RTL with a lost reset

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bad=$root/build/xcheck/bad_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp "$root"/rtl/*.sv "$bad"/

# Drop the reset of the event queue's count, pointers and valid flag
python3 - "$bad/lumut_event_queue.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    if (rst) begin\n      count <= '0;\n      write_pointer <= '0;"
if old not in text:
    sys.exit("check_bad_xcheck: the event queue's reset was not found")
open(path, "w").write(text.replace(old, "    if (1'b0) begin\n      count <= '0;\n      write_pointer <= '0;"))
PY
[[ $? == 0 ]] || exit 1

# The check must fail on this copy
"$root/scripts/xcheck.sh" "$bad" | tee "$root/build/xcheck/bad.log"
if ! grep -q "^XCHECK FAIL: [0-9]* unknown or wrong control outputs" "$root/build/xcheck/bad.log"; then
  echo "LOST RESET MISSED: the four-state check did not find the unknown outputs"
  exit 1
fi
echo "LOST RESET CAUGHT: the four-state check failed on RTL without the event queue's reset"
