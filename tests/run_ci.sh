#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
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
    tail -25 "$out/$name.log"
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

# Hold a signoff report to its verdict
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/$name" -j 3
}

# Run a sequence of steps in the background, each counted as it ends
names=()
pids=()
lane() {
  local name=$1
  shift
  echo "=== lane $name started"
  ( "$@" ) >"$out/lane_$name.txt" 2>&1 &
  pids+=($!)
  names+=("$name")
}

# Model and arithmetic units
step model python3 model/check_model.py
step fp_units bash tests/fp_units/run.sh

# ECO 1 scale unit, and its bad-input twin
step eco_scale make eco-scale
step eco_scale_rejects make eco-scale-bad

# Four-state reset run of the top's RTL, and its bad-input twin
step four_state python3 tests/four_state/four_state.py
step four_state_rejects make four-state-bad

# Statistics port's ready under sparse and withdrawn offers, and its bad-input twin
step stage_ready make stage-ready
step stage_ready_rejects make stage-ready-bad

# View checks on the release 1.1 top views, which both must reject
step view_rejects make view-tree-bad view-clock-check-bad

# Slice through global placement, with its constraint and supply checks
slice_lane() {
  passed=0
  failed=0
  failures=()
  step slice_place make ci-place NUM_CORES=6
  step slice_floorplan make floorplan-check LEVEL=smb_slice CHECK_STAGE=3_3_place_gp
  signoff_step slice_early signoff/smb_slice.toml --early build/smb_slice/results/asap7/smb_slice/base/3_3_place_gp.odb
  echo "$passed $failed ${failures[*]}" >"$out/lane_slice.counts"
}

# Constraints of the statistics unit and the top, the output store peak and the unit's own bench
synth_lane() {
  passed=0
  failed=0
  failures=()
  step stats_synth make synth LEVEL=smb_stats NUM_CORES=2
  signoff_step stats_early signoff/smb_stats.toml --early build/smb_stats/results/asap7/smb_stats/base/1_synth.v
  step top_synth make synth LEVEL=smb_top NUM_CORES=2
  signoff_step top_early signoff/smb_top.toml --early build/smb_top/results/asap7/smb_top/base/1_synth.v
  step store_peak make store-peak
  step stats_bench make stats-bench
  echo "$passed $failed ${failures[*]}" >"$out/lane_synth.counts"
}

# Sources, bench and mutants at every level
function_lane() {
  passed=0
  failed=0
  failures=()
  signoff_step top_function signoff/smb_top.toml --only lock,design,bench,coverage,mutants
  signoff_step stats_function signoff/smb_stats.toml --only lock,design,bench,coverage,mutants
  signoff_step slice_function signoff/smb_slice.toml --only lock,design,bench,coverage,mutants
  echo "$passed $failed ${failures[*]}" >"$out/lane_function.counts"
}

# Sources, bench and mutants of the ECO revision, on the patched copy of the RTL and bench
eco_lane() {
  passed=0
  failed=0
  failures=()
  step eco_source make "$(pwd -P)/build/eco/source/patched" REVISION=eco
  signoff_step top_eco_function signoff/smb_top_eco.toml --only lock,design,bench,coverage,mutants
  signoff_step stats_eco_function signoff/smb_stats_eco.toml --only lock,design,bench,coverage,mutants
  signoff_step slice_eco_function signoff/smb_slice_eco.toml --only lock,design,bench,coverage,mutants
  echo "$passed $failed ${failures[*]}" >"$out/lane_eco.counts"
}

# Run the four lanes side by side and add up their counts
rm -f "$out"/lane_*.counts
lane slice slice_lane
lane synth synth_lane
lane function function_lane
lane eco eco_lane
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  name=${names[$index]}
  cat "$out/lane_$name.txt"
  if [ ! -f "$out/lane_$name.counts" ]; then
    failed=$((failed + 1))
    failures+=("lane_$name")
    echo "--- lane $name ended without its counts"
    continue
  fi
  read -r lane_passed lane_failed lane_failures <"$out/lane_$name.counts"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  if [ -n "$lane_failures" ]; then
    failures+=($lane_failures)
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
