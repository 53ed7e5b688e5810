#!/usr/bin/env bash
# ============================================================================
# run_sync_random.sh   Testbench runs with randomly resolving synchronizers
# ============================================================================

cd "$(dirname "$0")/.."
source tb/bench_build.sh

# Every synchronizer lets an input change near its clock edge land a cycle
# early or late at random. The runs that restart the lanes must still give
# one latency.
BUILD=build/bench/sync_random
SWAP=rtl/common/adcbe_sync.sv
EXTRA=tb/models/adcbe_sync_random.sv

if ! bench_build; then
  echo "FAIL build, see $BUILD/build.log"
  exit 1
fi

rm -f "$BUILD"/*.*.log
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3)

failed=0
for seed in "${seeds[@]}"; do
  for test in phase_sweep reset_core reset_slice resync; do
    bench_run "$test.$seed" +test=$test +seed=$seed +verilator+seed+$seed || failed=1
  done
done

# one latency over every run
latencies=$(grep -h '^FIGURE latency_cycles' "$BUILD"/*.log | sort -u | wc -l)
if [ "$latencies" != 1 ]; then
  echo "FAIL latency differs between runs: $(grep -h '^FIGURE latency_cycles' "$BUILD"/*.log | sort | uniq -c | tr '\n' ' ')"
  failed=1
fi
exit $failed
