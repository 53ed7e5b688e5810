#!/usr/bin/env bash
# ============================================================================
# bench_build.sh       Testbench build on the RTL, for the run scripts
# ============================================================================

set -euo pipefail

# RTL as listed by the design description, macro models after it
rtl_files() {
  python3 - "$SWAP" <<'EOF'
import glob, json, sys
design = json.load(open("designs/adcbe.json"))
swap = sys.argv[1]
for pattern in design["files"] + ["rtl/models/*.sv"]:
    for path in sorted(glob.glob(pattern)):
        if path != swap:
            print(path)
EOF
}

# Behavioural stand-ins for the three kit cells the RTL instantiates. The
# simulator has no use for the kit's timing models of them.
kit_cells() {
  cat > "$BUILD/kit_cells.sv" <<'EOF'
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
EOF
}

# BUILD is the folder, SWAP a source left out and EXTRA sources added.
bench_build() {
  mkdir -p "$BUILD"
  kit_cells
  # shellcheck disable=SC2046
  verilator --binary --timing -j 4 -Wno-fatal --top-module adcbe_tb \
    -Mdir "$BUILD/obj" -o bench \
    $(rtl_files) ${EXTRA:-} "$BUILD/kit_cells.sv" tb/adcbe_tb.sv > "$BUILD/build.log" 2>&1
}

# Runs one bench run and reports its verdict; returns 1 unless it passed.
bench_run() {
  local name=$1
  shift
  "$BUILD/obj/bench" "$@" +period_ns=0.94118 > "$BUILD/$name.log" 2>&1 || true
  if grep -q "BENCH FAIL" "$BUILD/$name.log" || ! grep -q "^BENCH PASS" "$BUILD/$name.log"; then
    echo "FAIL $name"
    return 1
  fi
  echo "PASS $name $(grep '^FIGURE latency_cycles' "$BUILD/$name.log" || true)"
}
