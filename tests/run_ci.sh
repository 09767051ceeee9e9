#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# Hold a signoff report to its verdict
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/$name" -j 8
}

# Model and arithmetic units
step model python3 model/check_model.py
step fp_units bash tests/fp_units/run.sh

# Four-state reset run of the top's RTL, and its bad-input twin
step four_state python3 tests/four_state/four_state.py
step four_state_rejects make four-state-bad

# Sources, bench and mutants at every level
signoff_step top_function signoff/smb_top.toml --only lock,design,bench,coverage,mutants
signoff_step stats_function signoff/smb_stats.toml --only lock,design,bench,coverage,mutants
signoff_step slice_function signoff/smb_slice.toml --only lock,design,bench,coverage,mutants

# Slice through global placement, with its constraint and supply checks
step slice_place make ci-place NUM_CORES=8
step slice_floorplan make floorplan-check LEVEL=smb_slice CHECK_STAGE=3_3_place_gp

# Constraints at every level
step stats_synth make synth LEVEL=smb_stats NUM_CORES=8
step top_synth make synth LEVEL=smb_top NUM_CORES=8
signoff_step slice_early signoff/smb_slice.toml --early build/smb_slice/results/asap7/smb_slice/base/3_3_place_gp.odb
signoff_step stats_early signoff/smb_stats.toml --early build/smb_stats/results/asap7/smb_stats/base/1_synth.v
signoff_step top_early signoff/smb_top.toml --early build/smb_top/results/asap7/smb_top/base/1_synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
