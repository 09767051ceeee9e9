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

# Start a step in the background, and count it when the batch is collected
names=()
pids=()
starts=()
background() {
  local name=$1
  shift
  echo "=== $name (background): $*"
  starts+=($SECONDS)
  names+=("$name")
  "$@" >"$out/$name.log" 2>&1 &
  pids+=($!)
}
collect() {
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    record "${names[$index]}" $? "${starts[$index]}"
  done
  names=()
  pids=()
  starts=()
}

# Build a partition to GDS and write its views
partition() {
  make finish LEVEL="$1" NUM_CORES="$cores" && make views LEVEL="$1" NUM_CORES="$cores"
}

# Sign off one level
# The command exits 0 on PASS, OPEN and PARTIAL, so the verdict line is read.
# With RECORD=1 the figures are written to runs/signoff.csv, else compared.
record_flag=()
if [ "${RECORD:-0}" = 1 ]; then
  record_flag=(--record)
fi
signoff_level() {
  signoff run "signoff/$1.toml" -j "$2" "${record_flag[@]}"
  local status=$?
  grep -E "^SIGNOFF (PASS|OPEN)" "$out/$1_signoff.log" >/dev/null && [ $status -eq 0 ]
}

# Build the partitions side by side
background slice_build partition smb_slice
background stats_build partition smb_stats
collect

# Build the top on the partitions' views, and check the partitions meanwhile
background top_build make finish LEVEL=smb_top NUM_CORES="$cores"
for level in smb_slice smb_stats; do
  background "${level}_floorplan" make floorplan-check LEVEL=$level CHECK_STAGE=6_final
  background "${level}_scan_shift" python3 tests/scan_shift/scan_shift.py $level
done

# Sign off the partitions one after the other, since each may write runs/signoff.csv
partition_signoffs() {
  local status=0
  signoff_level smb_slice 3 >"$out/smb_slice_signoff.log" 2>&1 || status=1
  signoff_level smb_stats 3 >"$out/smb_stats_signoff.log" 2>&1 || status=1
  return $status
}
background partition_signoffs partition_signoffs
background four_state_rtl python3 tests/four_state/four_state.py
collect

# Check the top, and sign it off after the partitions, whose runs it reads
background smb_top_signoff signoff_level smb_top "$cores"
background smb_top_floorplan make floorplan-check LEVEL=smb_top CHECK_STAGE=6_final
background slvt_check_rejects make floorplan-check-bad LEVEL=smb_slice CHECK_STAGE=6_final
background smb_top_scan_shift python3 tests/scan_shift/scan_shift.py smb_top
background scan_shift_rejects make scan-shift-bad
background four_state_netlist python3 tests/four_state/four_state.py --netlist
background four_state_rejects make four-state-bad
collect

# Write the top's views and collect every level's hand-off views
step smb_top_views make views LEVEL=smb_top NUM_CORES="$cores"
step handoff make handoff
step handoff_rejects make handoff-bad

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
