#!/usr/bin/env bash
# Flat timing and clock checks over every level
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/run_flat_sta.sh timing|clock|bad-timing|bad-clock|bad-unclocked|bad-gate|gate-case [--top DIR] [--slice DIR]"
  echo "       [--stats DIR] [--out DIR] [--jobs N] [--place-db ODB]"
  exit 2
}

[ $# -ge 1 ] || usage
check=$1
shift
top=build/signoff/smb_top
slice=build/signoff/smb_slice
stats=build/signoff/smb_stats
out=build/flat_sta
jobs=4
place_db=build/smb_top/results/asap7/smb_top/base/3_place.odb
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2 ;;
    --slice) slice=$2 ;;
    --stats) stats=$2 ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    --place-db) place_db=$2 ;;
    *) usage ;;
  esac
  shift 2
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

# Make every path absolute, since the sessions run from other folders
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}
top=$(absolute "$top")
slice=$(absolute "$slice")
stats=$(absolute "$stats")
out=$(absolute "$out")
place_db=$(absolute "$place_db")
mkdir -p "$out"

# Take the corner libraries from the platform configuration
# Sign-off names the slow corner SS, the typical one TT and the fast one FF.
# They take the platform's worst-case, typical and best-case libraries.
platform_variable() {
  make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/smb_top/config.mk" \
    WORK_HOME="$out/orfs" SMB_BUILD="$root/build" "print-$1" | sed -n "s/^$1: //p"
}
srams=$(platform_variable ADDITIONAL_LIBS)
declare -A stock_libs=(
  [SS]="$(platform_variable WC_NLDM_LIB_FILES) $srams"
  [TT]="$(platform_variable TC_NLDM_LIB_FILES) $srams"
  [FF]="$(platform_variable BC_NLDM_LIB_FILES) $srams"
)
for corner in SS TT FF; do
  if [ -z "${stock_libs[$corner]// /}" ] || [ -z "$srams" ]; then
    echo "FAIL: no $corner libraries from the platform configuration"
    exit 1
  fi
done
slow_libs=${stock_libs[SS]}

# Correct the clock gates' arcs in run-time copies of the libraries
# With scan_en held at 1 in shift mode, the stock ICG arcs pass no rising
# edge in OpenSTA, which leaves every register behind a clock gate untimed.
declare -A libs
for corner in SS TT FF; do
  if ! libs[$corner]=$(python3 tests/flat_liberty.py --out "$out/liberty/$corner" ${stock_libs[$corner]}); then
    echo "FAIL: cannot correct the clock gates in the $corner libraries"
    exit 1
  fi
done

# Run one sta session per mode and corner, at most $jobs at a time
# Each session links the whole design, so sessions run with one thread each.
run_sessions() {
  local script=$1 folder=$2 top_folder=$3 library_set=$4
  shift 4
  local session mode corner pids=()
  local -n corner_libs=$library_set
  mkdir -p "$folder"
  for session in "$@"; do
    mode=${session%_*}
    corner=${session#*_}
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    echo "Flat: starting $(basename "$script" .tcl) $mode $corner, log $folder/$session.log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=${corner_libs[$corner]} FLAT_ROOT=$root \
      FLAT_TOP=$top_folder FLAT_SLICE=$slice FLAT_STATS=$stats \
      FLAT_REPORT=$folder/$session.rpt \
      timeout 2h sta -threads 1 -no_init -exit "$script" > "$folder/$session.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done
}

# Collect the verdict of every session
# A session passes only on its own pass line, so a crash or a hung session
# that the time-out stops counts as a failure.
verdict() {
  local folder=$1 word=$2 session failed=0
  shift 2
  for session in "$@"; do
    grep -h -E "^(RESULT|FAIL|Error)" "$folder/$session.log" || true
    if ! grep -q "^FLAT $word PASS" "$folder/$session.log"; then
      echo "Flat: $session failed, see $folder/$session.log"
      failed=1
    fi
  done
  return $failed
}

timing_sessions="func_SS func_TT func_FF shift_SS shift_TT shift_FF"
clock_sessions="func_SS func_FF"

# Write the placed top without its clock tree as a bad input
placed_views() {
  local folder=$1 parasitics=$2
  [ -r "$place_db" ] || { echo "FAIL: cannot read $place_db"; exit 1; }
  rm -rf "$folder"
  LAYOUT_DB=$place_db LAYOUT_OUT=$folder LAYOUT_PARASITICS=$parasitics LAYOUT_LIBS=$slow_libs \
    openroad -threads "$jobs" -no_init -exit tests/cases/flat_placed_views.tcl > "$folder.log" 2>&1
  grep "^Placed views" "$folder.log"
}

case $check in
  timing)
    run_sessions tests/flat_timing.tcl "$out/timing" "$top" libs $timing_sessions
    if verdict "$out/timing" TIMING $timing_sessions; then
      echo "FLAT TIMING PASS"
    else
      echo "FLAT TIMING FAIL"
      exit 1
    fi
    ;;
  clock)
    run_sessions tests/flat_clock.tcl "$out/clock" "$top" libs $clock_sessions
    if verdict "$out/clock" CLOCK $clock_sessions; then
      echo "FLAT CLOCK PASS"
    else
      echo "FLAT CLOCK FAIL"
      exit 1
    fi
    ;;

  # Show that a top without parasitics fails the timing check
  bad-timing)
    placed_views "$out/bad_timing_top" none
    run_sessions tests/flat_timing.tcl "$out/bad_timing" "$out/bad_timing_top" libs func_SS
    if verdict "$out/bad_timing" TIMING func_SS; then
      echo "FAIL: the timing check passed a top without parasitics"
      exit 1
    fi
    if ! grep -q "cannot read .*/parasitics/SS.spef" "$out/bad_timing/func_SS.log"; then
      echo "FAIL: the timing check failed, but not on the missing parasitics"
      exit 1
    fi
    echo "Flat: the timing check rejects a top without parasitics, as it should"
    ;;

  # Show that a top without its clock tree fails the clock check
  bad-clock)
    placed_views "$out/bad_clock_top" placement
    run_sessions tests/flat_clock.tcl "$out/bad_clock" "$out/bad_clock_top" libs func_SS
    if verdict "$out/bad_clock" CLOCK func_SS; then
      echo "FAIL: the clock check passed a top without its clock tree"
      exit 1
    fi
    if ! grep -q "^FAIL: clk insertion" "$out/bad_clock/func_SS.log"; then
      echo "FAIL: the clock check failed, but not on the insertion"
      exit 1
    fi
    echo "Flat: the clock check rejects a top without its clock tree, as it should"
    ;;
  # Show that a register outside the spares with its clock pin tied fails the timing check
  bad-unclocked)
    python3 tests/cases/flat_unclocked_register.py "$top" "$out/bad_unclocked_top"
    run_sessions tests/flat_timing.tcl "$out/bad_unclocked" "$out/bad_unclocked_top" libs func_SS
    if verdict "$out/bad_unclocked" TIMING func_SS; then
      echo "FAIL: the timing check passed a top with an unclocked register"
      exit 1
    fi
    if ! grep -q "^FAIL: check_setup reports 1 unclocked pins besides the spares" "$out/bad_unclocked/func_SS.log"; then
      echo "FAIL: the timing check failed, but not on the one unclocked register"
      exit 1
    fi
    echo "Flat: the timing check rejects a top with one unclocked register outside the spares, as it should"
    ;;

  # Show that the stock clock gate arcs leave gated registers untimed in shift mode
  bad-gate)
    run_sessions tests/flat_timing.tcl "$out/bad_gate" "$top" stock_libs shift_SS
    if verdict "$out/bad_gate" TIMING shift_SS; then
      echo "FAIL: the timing check passed shift mode with the stock clock gate arcs"
      exit 1
    fi
    if ! grep -q "^FAIL: .* register clock pins miss a clock edge" "$out/bad_gate/shift_SS.log"; then
      echo "FAIL: the timing check failed, but not on the gated registers"
      exit 1
    fi
    echo "Flat: the timing check rejects the stock clock gate arcs in shift mode, as it should"
    ;;

  # Time one register behind a clock gate with scan_en held, with both arcs
  gate-case)
    mkdir -p "$out/gate_case"
    if python3 tests/flat_liberty.py --out "$out/gate_case/liberty" tests/cases/gated_shift/no_open_arc.lib \
      > "$out/gate_case/no_open_arc.log" 2>&1; then
      echo "FAIL: the Liberty correction passed a clock gate without an open-gate arc"
      exit 1
    fi
    grep "^FAIL" "$out/gate_case/no_open_arc.log"
    echo "Flat: the Liberty correction rejects a clock gate without an open-gate arc, as it should"
    for arcs in stock corrected; do
      case_libs=${stock_libs[SS]}
      [ $arcs = corrected ] && case_libs=${libs[SS]}
      echo "Flat: timing tests/cases/gated_shift with the $arcs clock gate arcs, log $out/gate_case/$arcs.log"
      status=0
      GATED_LIBS=$case_libs sta -threads 1 -no_init -exit tests/cases/gated_shift/gated_shift.tcl \
        > "$out/gate_case/$arcs.log" 2>&1 || status=$?
      grep "^GATED SHIFT" "$out/gate_case/$arcs.log" || true
      if [ $arcs = stock ] && { [ $status -eq 0 ] || ! grep -q "^GATED SHIFT UNTIMED" "$out/gate_case/$arcs.log"; }; then
        echo "FAIL: the register behind the gate was timed with the stock arcs, so the correction may be stale"
        exit 1
      fi
      if [ $arcs = corrected ] && { [ $status -ne 0 ] || ! grep -q "^GATED SHIFT TIMED" "$out/gate_case/$arcs.log"; }; then
        echo "FAIL: the register behind the gate is untimed with the corrected arcs"
        exit 1
      fi
    done
    echo "Flat: the corrected arcs time the gated register, and the stock ones do not"
    ;;
  *)
    usage
    ;;
esac
