#!/usr/bin/env bash
# ==============================================================================
# run_divider_sim.sh    Four-state divider phase simulation
# ==============================================================================
# Usage: tools/run_divider_sim.sh [no_hold]
# With no_hold the divider's pulse suppression is taken out of a copy of the
# RTL, and the run must fail.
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

divider=rtl/common/adcbe_divider.sv
if [ "$fault" = no_hold ]; then
  sed 's/hold_q  <= 3.d4;/hold_q  <= 3'"'"'d0;/' "$divider" > "$work/adcbe_divider.sv"
  cmp -s "$divider" "$work/adcbe_divider.sv" && { echo "fault not applied"; exit 2; }
  divider=$work/adcbe_divider.sv
fi

{
  echo rtl/common/adcbe_pkg.sv
  ls rtl/common/*.sv | grep -v -e adcbe_pkg.sv -e adcbe_divider.sv
  echo "$divider"
  ls rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv
  echo "$work/kit_cells.sv"
  echo tb/adcbe_divider_tb.sv
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top adcbe_divider_tb --seed 1 > "$work/sim.log" 2>&1 || status=$?
grep -E "^(INFO|ERROR|DIVIDERS)" "$work/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^DIVIDERS PASS" "$work/sim.log"; then
  echo "divider simulation failed (log $work/sim.log)"
  exit 1
fi
