#!/usr/bin/env bash
# ============================================================================
# run_taps.sh          Testbench runs at DIFF_TAPS 10 and 12
# ============================================================================

cd "$(dirname "$0")/.."
source tb/bench_build.sh

values=("$@")
[ ${#values[@]} -gt 0 ] || values=(10 12)

failed=0
for value in "${values[@]}"; do
  BUILD=build/bench/taps$value
  SWAP=rtl/top/adcbe.sv
  EXTRA=$BUILD/adcbe.sv
  mkdir -p "$BUILD"

  # The simulator sets parameters of the bench top only, and the bench never
  # overrides one, so the build takes a copy of the top with its DIFF_TAPS
  # default replaced. The bench reads CONFIG and picks ramp_t10 or ramp_t12.
  sed "s/^\(\s*parameter int DIFF_TAPS\s*=\s*\)8\b/\1$value/" "$SWAP" > "$EXTRA"
  if [ "$(diff "$SWAP" "$EXTRA" | grep -c '^>')" != 1 ]; then
    echo "FAIL taps$value: the DIFF_TAPS default of $SWAP was not found once"
    failed=1
    continue
  fi

  if ! bench_build; then
    echo "FAIL taps$value: build, see $BUILD/build.log"
    failed=1
    continue
  fi
  for test in workload reset_slice resync capture link bands; do
    bench_run "taps$value.$test" +test=$test || failed=1
  done
done
exit $failed
