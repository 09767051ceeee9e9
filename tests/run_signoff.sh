#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-7}
out=build/signoff_run
mkdir -p "$out"
passed=0
failed=0
failures=()

# Count a finished step
record() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# Run one step, log it and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  record "$name" $? $start
}

# Build a partition to GDS and write its views
partition() {
  make finish LEVEL="$1" NUM_CORES="$cores" && make views LEVEL="$1" NUM_CORES="$cores"
}

# Sign off one level
# The command exits 0 on PASS, OPEN and PARTIAL, so the verdict line is read.
signoff_level() {
  signoff run "signoff/$1.toml" -j "$cores"
  local status=$?
  grep -E "^SIGNOFF (PASS|OPEN)" "$out/$1_signoff.log" >/dev/null && [ $status -eq 0 ]
}

# Build the partitions side by side
echo "=== slice_build and stats_build"
start=$SECONDS
partition smb_slice >"$out/slice_build.log" 2>&1 &
slice_job=$!
partition smb_stats >"$out/stats_build.log" 2>&1 &
stats_job=$!
wait $slice_job
record slice_build $? $start
wait $stats_job
record stats_build $? $start

# Build the top on the partitions' views
step top_build make finish LEVEL=smb_top NUM_CORES="$cores"

# Hold every routed level to the floorplan, scan, SLVT and utilization targets
for level in smb_slice smb_stats smb_top; do
  step "${level}_floorplan" make floorplan-check LEVEL=$level CHECK_STAGE=6_final
done
step slvt_check_rejects make floorplan-check-bad LEVEL=smb_slice CHECK_STAGE=6_final

# Shift every chain of the final netlists, and run the top from unknown state
for level in smb_slice smb_stats smb_top; do
  step "${level}_scan_shift" python3 tests/scan_shift/scan_shift.py $level
done
step scan_shift_rejects make scan-shift-bad
step four_state_rtl python3 tests/four_state/four_state.py
step four_state_netlist python3 tests/four_state/four_state.py --netlist
step four_state_rejects make four-state-bad

# Sign off the partitions, then the top, which reads their runs
for level in smb_slice smb_stats smb_top; do
  step "${level}_signoff" signoff_level $level
done

# Time the hierarchy flat and measure the clock from the clk port
step flat_timing bash tests/run_flat_sta.sh timing
step flat_clock bash tests/run_flat_sta.sh clock
step flat_rejects make flat-sta-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
