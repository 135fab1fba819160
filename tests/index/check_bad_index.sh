#!/usr/bin/env bash
# Variable-index check on RTL whose copy-gate mask is only BANKS wide

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bad=$root/build/index_check/bad_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp "$root"/rtl/*.sv "$bad"/

# Narrow each write copy's bank mask to the banks that exist
python3 - "$bad/lumut_book.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = ("      logic [2**BANK_BITS-1:0] members;", "      for (genvar b = 0; b < 2**BANK_BITS; b++) begin : gen_member")
new = ("      logic [BANKS-1:0] members;", "      for (genvar b = 0; b < BANKS; b++) begin : gen_member")
for before, after in zip(old, new):
    if before not in text:
        sys.exit("check_bad_index: the copy-gate mask was not found")
    text = text.replace(before, after)
open(path, "w").write(text)
PY
[[ $? == 0 ]] || exit 1

# The check must fail on this copy, on the copy gates' reads
cd "$root"
python3 scripts/index_check.py --rtl "$bad" --work build/index_check/bad | tee build/index_check/bad.log
if ! grep -q "^index_check: .*/lumut_book.sv:[0-9.-]* \$bmux .*: reads X" build/index_check/bad.log ||
   ! grep -q "^INDEX CHECK FAIL: 2 of" build/index_check/bad.log; then
  echo "NARROW MASK MISSED: the index check did not find the copy gates' reads past the mask"
  exit 1
fi
echo "NARROW MASK CAUGHT: the index check failed on a bank mask narrower than the bank field"
