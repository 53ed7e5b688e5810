#!/usr/bin/env bash
# ==============================================================================
# run_divider_sim.sh    Four-state divider phase simulation
# ==============================================================================
# Usage: tools/run_divider_sim.sh [CASE]
# CASE names a fault in tests/cases/divider_sim/CASE.sed, which is applied to
# a copy of the RTL file that its "target:" line names. A fault case must
# fail.
set -euo pipefail
cd "$(dirname "$0")/.."

fault=${1:-none}
work=build/divider_sim/$fault
mkdir -p "$work"

# Kit cells as plain models
cat > "$work/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELLS

{
  echo rtl/common/adcbe_pkg.sv
  ls rtl/common/*.sv | grep -v adcbe_pkg.sv
  ls rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv
  echo "$work/kit_cells.sv"
  echo tb/adcbe_divider_tb.sv
} > "$work/files.f"

# Fault case on a copy of one RTL file
if [ "$fault" != none ]; then
  case_file=tests/cases/divider_sim/$fault.sed
  [ -f "$case_file" ] || { echo "no fault case $case_file"; exit 2; }
  target=$(sed -n 's/^# target: *//p' "$case_file")
  grep -qx "$target" "$work/files.f" || { echo "$case_file names no RTL file of the run"; exit 2; }
  copy=$work/$(basename "$target")
  sed -f "$case_file" "$target" > "$copy"
  cmp -s "$target" "$copy" && { echo "fault not applied"; exit 2; }
  sed -i "s|^$target\$|$copy|" "$work/files.f"
fi

status=0
poppy sim -f "$work/files.f" --top adcbe_divider_tb --seed 1 > "$work/sim.log" 2>&1 || status=$?
grep -E "^(INFO|ERROR)" "$work/sim.log" | head -40 || true
grep -E "^(PHASE|PERIOD|CONTROL|DIVIDERS)" "$work/sim.log" || true

# Each property must have printed its summary
missing=0
for property in PHASE PERIOD CONTROL; do
  grep -q "^$property " "$work/sim.log" || { echo "no $property summary in $work/sim.log"; missing=1; }
done
if [ $status -ne 0 ] || [ $missing -ne 0 ] || ! grep -q "^DIVIDERS PASS" "$work/sim.log"; then
  echo "divider simulation failed (log $work/sim.log)"
  exit 1
fi
