#!/usr/bin/env bash
# ============================================================================
# run_taps.sh          Testbench runs at the other DIFF_TAPS builds
# ============================================================================

cd "$(dirname "$0")/.."
source tb/bench_build.sh

# The build's DIFF_TAPS is the package constant, so each other value is a
# separate build on a copy of the package with that constant replaced.
SWAP=rtl/common/adcbe_pkg.sv
default=$(sed -n 's/^\s*localparam int DIFF_TAPS_BUILD\s*=\s*\([0-9]\+\)\s*;.*/\1/p' "$SWAP")
if [ -z "$default" ]; then
  echo "FAIL DIFF_TAPS_BUILD not found in $SWAP"
  exit 1
fi

values=("$@")
if [ ${#values[@]} -eq 0 ]; then
  for value in 8 10 12; do
    [ "$value" = "$default" ] || values+=("$value")
  done
fi

failed=0
for value in "${values[@]}"; do
  BUILD=build/bench/taps$value
  EXTRA=$BUILD/adcbe_pkg.sv
  mkdir -p "$BUILD"
  sed "s/^\(\s*localparam int DIFF_TAPS_BUILD\s*=\s*\)[0-9]\+/\1$value/" "$SWAP" > "$EXTRA"
  if [ "$(diff "$SWAP" "$EXTRA" | grep -c '^>')" != 1 ] && [ "$value" != "$default" ]; then
    echo "FAIL taps$value: DIFF_TAPS_BUILD of $SWAP was not replaced once"
    failed=1
    continue
  fi

  if ! bench_build; then
    echo "FAIL taps$value: build, see $BUILD/build.log"
    failed=1
    continue
  fi

  # Only ramp_t10 exists at 10 taps, so the estimator and band runs need 8
  # or 12.
  tests=(workload reset_core reset_slice resync capture link)
  [ "$value" = 10 ] || tests+=(collision estimator bands review)
  for test in "${tests[@]}"; do
    bench_run "taps$value.$test" +test=$test || failed=1
  done
done
exit $failed
