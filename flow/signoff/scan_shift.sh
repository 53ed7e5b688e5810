#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh         Scan shift simulation of one level's netlist
# ============================================================================
# Usage: SIMULATE="..." flow/signoff/scan_shift.sh LEVEL WORK NETLIST ...
# The first netlist holds the level's top module, a top's lane netlist follows.
set -euo pipefail

level=$1
work=$2
shift 2
netlists=("$@")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

rm -rf "$work" && mkdir -p "$work/liberty"
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "MISS  scan_shift_$level none  netlist $netlist is missing"
    exit 1
  fi
done

# Chain lengths and polarity from the netlists
top=adcbe_lane
[ "$level" = top ] && top=adcbe
tclsh flow/signoff/scan_chains.tcl "$top" "$work/chains.hex" "${netlists[@]}" > "$work/chains.txt" || {
  cat "$work/chains.txt"
  exit 1
}
chains=$(wc -l < "$work/chains.hex")

# Cell models
# Every flavour is read from its own SS Liberty, where each flop is a plain
# register. The gate cells have no function there and take the own model.
for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*; do
  case $lib in *FAKE*|*250407*) continue ;; esac
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then zcat "$lib" > "$work/liberty/$name"; else cp "$lib" "$work/liberty/$name"; fi
  echo "read_liberty -ignore_miss_func $work/liberty/$name"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1
for gate in $(grep -ohE '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b' "${netlists[@]}" | sort -u); do
  sed "s/CLOCK_GATE_CELL/$gate/" tb/scan_clock_gate.sv
done > "$work/gates.sv"

# Simulation
# The macros take the project's own models. They hold no scan flops.
{
  echo "$work/cells.v"
  echo "$work/gates.sv"
  [ "$level" = top ] && ls rtl/models/*.sv
  printf '%s\n' "${netlists[@]}"
  echo "tb/scan_dut_$level.sv"
  echo tb/scan_shift_tb.sv
} > "$work/files.f"

status=0
$SIMULATE -f "$work/files.f" --top scan_shift_tb -G CHAINS="$chains" +table="$work/chains.hex" \
  > "$work/sim.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)|Error|error' "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log"; then
  figure=$(grep -oE '[0-9]+ of [0-9]+ bits wrong' "$work/sim.log" | head -1 || true)
  echo "MISS  scan_shift_$level ${figure%% of*}  scan shift of $level failed (${figure:-no result}, log $work/sim.log)"
  exit 1
fi
echo "scan_shift $level: $chains chains pass"
