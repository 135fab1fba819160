#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=${1:-$root/rtl}
work=$root/build/xcheck/run_$(basename "$rtl")
rm -rf "$work"
mkdir -p "$work"

# Take the models of the kit cells in the RTL from the kit's cell library, renamed to their flavors
python3 "$root/scripts/scan_flush.py" models "$kit" "$work" > "$work/models.txt" || exit 1
echo "xcheck: RTL from $rtl"

# Compile the RTL with the macro models and the cell library
sources=("$rtl/lumut_fh_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */lumut_fh_pkg.sv ]] || sources+=("$file")
done
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s lumut_fh_xcheck "${sources[@]}" "$root"/sim/*.sv \
    "$root/tests/xcheck/lumut_fh_xcheck.sv" "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -20
  echo "XCHECK FAIL: the RTL did not compile"
  exit 1
fi

# Simulate, and pass only on the closing verdict
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
grep "^xcheck:" "$work/xcheck.log"
if grep -q "^XCHECK PASS" "$work/xcheck.log"; then
  grep "^XCHECK PASS" "$work/xcheck.log"
  exit 0
fi
grep "^XCHECK FAIL" "$work/xcheck.log" || echo "XCHECK FAIL: the simulation gave no verdict"
exit 1
