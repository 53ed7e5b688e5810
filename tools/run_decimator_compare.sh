#!/usr/bin/env bash
# ==============================================================================
# run_decimator_compare.sh  Release 1.0 against current decimator
# ==============================================================================
# Usage: tools/run_decimator_compare.sh [CASE]
# CASE names a fault in tests/cases/decimator_compare/CASE.sed, applied to a
# copy of the RTL file that its "target:" line names. A fault case must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

fault=${1:-none}
work=build/decimator_compare/$fault
mkdir -p "$work"

{
  ls tests/fixtures/decimator_1_0/*.sv
  echo rtl/top/adcbe_decimator.sv
  echo rtl/top/adcbe_halfband.sv
  echo rtl/top/adcbe_output_stage.sv
  echo tests/cases/decimator_compare/decimator_compare_tb.sv
} > "$work/files.f"

# Fault case on a copy of one RTL file
if [ "$fault" != none ]; then
  case_file=tests/cases/decimator_compare/$fault.sed
  [ -f "$case_file" ] || { echo "no fault case $case_file"; exit 2; }
  target=$(sed -n 's/^# target: *//p' "$case_file")
  grep -qx "$target" "$work/files.f" || { echo "$case_file names no file of the run"; exit 2; }
  copy=$work/$(basename "$target")
  sed -f "$case_file" "$target" > "$copy"
  cmp -s "$target" "$copy" && { echo "fault not applied"; exit 2; }
  sed -i "s|^$target\$|$copy|" "$work/files.f"
fi

status=0
poppy sim -f "$work/files.f" --top decimator_compare_tb --seed 1 > "$work/sim.log" 2>&1 || status=$?
grep -E "^(MISMATCH|COMPARE)" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^COMPARE PASS" "$work/sim.log"; then
  echo "decimator comparison failed (log $work/sim.log)"
  exit 1
fi
