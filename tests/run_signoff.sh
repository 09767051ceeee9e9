#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

# Threads of each step
# Steps that can run at the same time add up to at most 15 threads, the
# critical chain (statistics unit, top build and close, ECO top) taking most.
slice_cores=${SLICE_CORES:-6}
stats_cores=${STATS_CORES:-8}
top_cores=${TOP_CORES:-7}
top_close_cores=${TOP_CLOSE_CORES:-9}
top_signoff_jobs=${TOP_SIGNOFF_JOBS:-5}
partition_signoff_jobs=${PARTITION_SIGNOFF_JOBS:-3}
eco_cores=${ECO_CORES:-2}
eco_top_cores=${ECO_TOP_CORES:-6}
eco_top_signoff_jobs=${ECO_TOP_SIGNOFF_JOBS:-7}
dry=${DRY:-0}

# Pick the revisions to build and sign off
# REVISIONS=base stops after the base revision; REVISIONS=eco runs only the
# ECO revision's steps, on the base revision that an earlier run built here.
revisions=${REVISIONS:-base eco}
for revision in $revisions; do
  case $revision in
    base | eco) ;;
    *)
      echo "signoff: REVISIONS lists base and eco, not $revision"
      exit 2
      ;;
  esac
done
wanted() {
  [[ " $revisions " == *" $1 "* ]]
}
out=${SIGNOFF_OUT:-build/signoff_run}
if [ "$dry" = 1 ]; then
  out=build/signoff_dry
fi
# REVISIONS=eco beside a base run that is still going: the folder of that
# run's step files, whose smb_top_close_wires step the ECO top waits for
base_steps=${AWAIT_BASE:-}
mkdir -p "$out"
rm -f "$out"/*.time "$out/steps.txt" "$out/steps.list" "$out/load.txt"

# Print a tool command in a dry run, else run it
# Functions of this script still run in a dry run, so that their own tool
# commands are printed.
launch() {
  if [ "$dry" = 1 ] && ! declare -F "$1" >/dev/null; then
    echo "    $*"
    return 0
  fi
  "$@"
}

# Run a step, and write its own start, end and exit status when it ends
timed() {
  local name=$1 start status
  shift
  start=$(date +%s)
  if [ "$dry" = 1 ]; then
    launch "$@"
  else
    launch "$@" >"$out/$name.log" 2>&1
  fi
  status=$?
  echo "$start $(date +%s) $status" >"$out/$name.time.new"
  mv "$out/$name.time.new" "$out/$name.time"
  return $status
}

# Print a finished step's result
# The steps are counted at the end from their time files, since the ECO
# revision's steps run in a lane of their own.
record() {
  local name=$1 status=$2 start end duration="?"
  if read -r start end _ <"$out/$name.time" 2>/dev/null; then
    duration=$((end - start))
  fi
  if [ "$dry" = 1 ]; then
    echo "--- $name printed"
  elif [ "$status" -eq 0 ]; then
    echo "--- $name passed in $duration s"
  else
    echo "--- $name FAILED in $duration s, last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# List a step in the order of its start
listed() {
  echo "$1" >>"$out/steps.list"
}

# Run one step, log it and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  listed "$name"
  timed "$name" "$@"
  local status=$?
  record "$name" $status
  return $status
}

# Start a step in the background, and count it when the batch is collected
# A dry run takes the steps one at a time, so that the printed commands stay in order.
names=()
pids=()
background() {
  local name=$1
  shift
  if [ "$dry" = 1 ]; then
    step "$name" "$@"
    return
  fi
  echo "=== $name (background): $*"
  listed "$name"
  names+=("$name")
  timed "$name" "$@" &
  pids+=($!)
}
collect() {
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    record "${names[$index]}" $?
  done
  names=()
  pids=()
}

# Sample the host's load once a minute while the run goes on
# Each line: time, one-minute load average, and the tool processes that other
# sessions run (the other runs on the host).
sample_load() {
  local session load others
  session=$(ps -o sess= -p $$ | tr -d ' ')
  while :; do
    read -r load _ </proc/loadavg
    others=$(ps -eo sess=,comm= | awk -v session="$session" \
      '$1 != session && $2 ~ /^(openroad|yosys|klayout|vvp|verilator|bench|sta|magic|netgen|python)/' | wc -l)
    echo "$(date +%s) $load $others" >>"$out/load.txt"
    sleep 60
  done
}

# Give a step's mean and highest load, and the most tool processes of other runs, from the samples
step_load() {
  awk -v start="$1" -v end="$2" '$1 >= start && $1 <= end {
      sum += $2; count++; if ($2 > high) high = $2; if ($3 > others) others = $3 }
    END { if (count == 0) printf "%-11s %6s", "-", "-"; else printf "%5.1f/%-5.1f %6d", sum / count, high, others }' \
    "$out/load.txt" 2>/dev/null
}

# Write the table of every step's start, end, duration and host load
summary() {
  local name start end code result
  printf "%-28s %-8s %-8s %8s  %-11s %6s  %s\n" step start end seconds load others result
  while read -r name; do
    if ! read -r start end code <"$out/$name.time" 2>/dev/null; then
      printf "%-28s %-8s %-8s %8s  %-11s %6s  %s\n" "$name" - - - - - "no time file"
      continue
    fi
    result=passed
    if [ "$dry" = 1 ]; then
      result="not run"
    elif [ "$code" -ne 0 ]; then
      result="FAILED (exit $code)"
    fi
    printf "%-28s %-8s %-8s %8d  %s  %s\n" "$name" "$(date -u -d @"$start" +%H:%M:%S)" \
      "$(date -u -d @"$end" +%H:%M:%S)" $((end - start)) "$(step_load "$start" "$end")" "$result"
  done <"$out/steps.list"
}

# Wait for a step of the base's lane, in this run's folder or another's, and give its exit status
await() {
  local code folder=${2:-$out}
  if [ "$dry" = 1 ]; then
    return 0
  fi
  echo "... waiting for $1 in $folder"
  until [ -f "$folder/$1.time" ]; do
    sleep 30
  done
  read -r _ _ code <"$folder/$1.time"
  return "$code"
}

# Build a partition to GDS and write its views
partition() {
  launch make finish LEVEL="$1" NUM_CORES="$2" && launch make views LEVEL="$1" NUM_CORES="$2"
}

# Sign off one level
# The command exits 0 on PASS, OPEN and PARTIAL, so the verdict line is read.
# With RECORD=1 the figures are written to runs/signoff.csv, else compared.
record_flag=()
if [ "${RECORD:-0}" = 1 ]; then
  record_flag=(--record)
fi
# With RELEASE=1 every level is judged under the release bars, where an open
# item fails.
if [ "${RELEASE:-0}" = 1 ]; then
  record_flag+=(--release)
fi
signoff_level() {
  launch signoff run "signoff/$1.toml" -j "$2" "${record_flag[@]}"
  local status=$?
  if [ "$dry" = 1 ]; then
    return $status
  fi
  grep -E "^SIGNOFF (PASS|OPEN)" "$out/$1_signoff.log" >/dev/null && [ $status -eq 0 ]
}

# Sign off the partitions one after the other, since each may write runs/signoff.csv
partition_signoffs() {
  local suffix=$1 level status=0
  for level in smb_slice smb_stats; do
    if [ "$dry" = 1 ]; then
      signoff_level "$level$suffix" "$partition_signoff_jobs" || status=1
    else
      signoff_level "$level$suffix" "$partition_signoff_jobs" >"$out/$level${suffix}_signoff.log" 2>&1 || status=1
    fi
  done
  return $status
}

# Single-threaded checks, one after the other, so that each batch holds one
# thread for them
partition_checks() {
  local level status=0
  for level in smb_slice smb_stats; do
    step "${level}_floorplan" make floorplan-check LEVEL=$level CHECK_STAGE=6_final || status=1
    step "${level}_scan_shift" python3 tests/scan_shift/scan_shift.py $level || status=1
  done
  step four_state_rtl python3 tests/four_state/four_state.py || status=1
  return $status
}
top_checks() {
  local status=0 top_results=build/smb_top/results/asap7/smb_top/base
  step smb_top_floorplan make floorplan-check LEVEL=smb_top CHECK_STAGE=7_close || status=1
  step slvt_check_rejects make floorplan-check-bad LEVEL=smb_slice CHECK_STAGE=6_final || status=1
  step smb_top_scan_shift python3 tests/scan_shift/scan_shift.py smb_top --netlist "$top_results/7_close.v" || status=1
  step scan_shift_rejects make scan-shift-bad || status=1
  step four_state_netlist python3 tests/four_state/four_state.py --netlist --top-netlist "$top_results/7_close.v" || status=1
  step four_state_rejects make four-state-bad || status=1
  return $status
}
eco_netlists=(--build build/eco --stage 7_close)
eco_partition_checks() {
  local level status=0
  for level in smb_slice smb_stats; do
    step "${level}_eco_wires" make close-compare LEVEL=$level REVISION=eco \
      CLOSE_INPUT=build/eco/$level/results/asap7/$level/base/eco_start.odb || status=1
    step "${level}_eco_scan_shift" python3 tests/scan_shift/scan_shift.py $level "${eco_netlists[@]}" || status=1
  done
  return $status
}
eco_top_checks() {
  local status=0
  step smb_top_eco_wires make close-compare LEVEL=smb_top REVISION=eco \
    CLOSE_INPUT=build/eco/smb_top/results/asap7/smb_top/base/eco_start.odb || status=1
  step smb_top_eco_scan_shift python3 tests/scan_shift/scan_shift.py smb_top "${eco_netlists[@]}" || status=1
  step four_state_eco_netlist python3 tests/four_state/four_state.py --netlist "${eco_netlists[@]}" || status=1
  return $status
}

# The ECO revision: its partitions start from the base's routed partitions,
# and its top from the base's closed top. When both revisions are built, this
# lane starts once the base's partitions are routed and runs beside the base's
# top, on ECO_CORES threads.
eco_partition() {
  launch make eco LEVEL="$1" REVISION=eco NUM_CORES="$eco_cores" ECO_PARASITICS="$(pwd -P)/build/signoff/$1_eco_start/parasitics" &&
    launch make views LEVEL="$1" REVISION=eco NUM_CORES="$eco_cores"
}
eco_top_again() {
  launch make close-again LEVEL=smb_top REVISION=eco NUM_CORES="$eco_top_cores" &&
    eco_top_written
}
eco_top_written() {
  launch make close-gds LEVEL=smb_top REVISION=eco &&
    launch make eco-chains LEVEL=smb_top REVISION=eco &&
    launch make close-check LEVEL=smb_top REVISION=eco
}
eco_lane() {
  local level
  case ${ECO_FROM:-source} in
    source | signoff | top_again | top_written) ;;
    *)
      echo "signoff: ECO_FROM is source, signoff, top_again or top_written, not $ECO_FROM"
      return 2
      ;;
  esac
  # ECO_FROM=signoff starts at the partitions' sign-off, on partitions that an
  # earlier run here edited
  if [ "${ECO_FROM:-source}" = source ]; then
    # Patch the ECO revision's source once
    # Both partitions' ECOs would otherwise copy and patch the same folder side by side.
    step eco_source make "$(pwd -P)/build/eco/source/patched" REVISION=eco

    # Extract the base's partitions as sign-off does, in folders of their own,
    # since the base's own sign-off may run at the same time
    for level in smb_slice smb_stats; do
      background "${level}_eco_start_parasitics" signoff run "signoff/$level.toml" --only parasitics \
        --out "build/signoff/${level}_eco_start" -j "$eco_cores"
    done
    collect

    # Edit the partitions' signed-off layouts side by side, and write their views
    background smb_slice_eco eco_partition smb_slice
    background smb_stats_eco eco_partition smb_stats
    collect
  fi

  # ECO_FROM=top_again starts at the second pass of the top's closing stage,
  # on an ECO top that an earlier run here edited, and goes on to its sign-off
  # ECO_FROM=top_written starts where the second pass has written the
  # database: the GDS, the chains and the pass's own check
  if [ "${ECO_FROM:-source}" = top_again ]; then
    step smb_top_eco_again eco_top_again
  elif [ "${ECO_FROM:-source}" = top_written ]; then
    step smb_top_eco_written eco_top_written
  else

  # Sign off and check the ECO partitions, and meanwhile edit the top
  background eco_partition_signoffs partition_signoffs _eco
  background eco_partition_checks eco_partition_checks

  # The top's ECO starts from the base's closed top
  if wanted base; then
    await smb_top_close_wires || echo "... the base's smb_top_close_wires failed; the ECO top goes on and shows what follows"
  elif [ -n "$base_steps" ]; then
    await smb_top_close_wires "$base_steps" || echo "... the base's smb_top_close_wires failed; the ECO top goes on and shows what follows"
  fi
  step smb_top_eco_start_parasitics signoff run signoff/smb_top.toml --only parasitics \
    --out build/signoff/smb_top_eco_start -j "$eco_top_cores"
  step smb_top_eco make eco LEVEL=smb_top REVISION=eco NUM_CORES="$eco_top_cores" \
    ECO_PARASITICS="$(pwd -P)/build/signoff/smb_top_eco_start/parasitics"
  collect
  fi

  # Write the ECO top's views, which its sign-off holds equal to the release's
  step smb_top_eco_views make views LEVEL=smb_top REVISION=eco NUM_CORES="$eco_top_cores"

  # Sign off the ECO top after its partitions, and simulate its netlists
  background smb_top_eco_signoff signoff_level smb_top_eco "$eco_top_signoff_jobs"
  background eco_top_checks eco_top_checks
  collect

  # Collect the revision's hand-off views
  step eco_handoff make handoff REVISION=eco

  # Time the ECO revision flat and measure its clock
  local eco_flat=(--top build/signoff/smb_top_eco --slice build/signoff/smb_slice_eco
    --stats build/signoff/smb_stats_eco --out build/eco/flat_sta)
  step eco_flat_timing bash tests/run_flat_sta.sh timing "${eco_flat[@]}"
  step eco_flat_clock bash tests/run_flat_sta.sh clock "${eco_flat[@]}"
  step eco_view_clock make view-clock-check REVISION=eco
}

# Record the host's load beside the step times
sampler_pid=
if [ "$dry" != 1 ]; then
  echo "=== host: $(nproc) cores; $(uptime)"
  sample_load &
  sampler_pid=$!
fi

eco_pid=
if wanted base; then

# BASE_FROM=close starts at the top's closing stage, on levels that an
# earlier run here built and checked
base_from=${BASE_FROM:-build}
if [ "$base_from" != close ]; then

# Build the partitions side by side
background slice_build partition smb_slice "$slice_cores"
background stats_build partition smb_stats "$stats_cores"
collect
fi

# Start the ECO revision's lane on the routed partitions
# A dry run prints it after the base.
if wanted eco && [ "$dry" != 1 ]; then
  eco_lane >"$out/eco_lane.log" 2>&1 &
  eco_pid=$!
  echo "=== the ECO revision's steps run beside the base's, logged in $out/eco_lane.log"
fi

if [ "$base_from" != close ]; then
# Build the top on the partitions' views, and check the partitions meanwhile
background top_build make finish LEVEL=smb_top NUM_CORES="$top_cores"
background partition_checks partition_checks
background partition_signoffs partition_signoffs ""
collect
fi

# Close the top: extract its routed database as sign-off does, then repair and route by ECO
top_results=build/smb_top/results/asap7/smb_top/base
step smb_top_start_parasitics signoff run signoff/smb_top.toml --only parasitics -D stage=6_final \
  --out build/signoff/smb_top_start -j "$top_close_cores"
step smb_top_close make close LEVEL=smb_top NUM_CORES="$top_close_cores" CLOSE_PARASITICS="$(pwd -P)/build/signoff/smb_top_start/parasitics"
step smb_top_close_wires make close-compare LEVEL=smb_top

# Write the top's views, which its sign-off holds equal to the release's
step smb_top_views make views LEVEL=smb_top VIEW_STAGE=7_close NUM_CORES="$top_close_cores"

# Check the top, and sign it off after the partitions, whose runs it reads
background smb_top_signoff signoff_level smb_top "$top_signoff_jobs"
background top_checks top_checks
collect

# Collect every level's hand-off views
step handoff make handoff HANDOFF_LEVELS="smb_slice smb_stats"
step handoff_top make handoff HANDOFF_LEVELS=smb_top VIEW_STAGE=7_close
step handoff_rejects make handoff-bad

# Time the hierarchy flat, measure the clock from the clk port, and hold the top's views to it
step flat_timing bash tests/run_flat_sta.sh timing
step flat_clock bash tests/run_flat_sta.sh clock
step view_clock make view-clock-check
step view_rejects make view-tree-bad view-clock-check-bad
step flat_rejects make flat-sta-bad

fi

# Run the ECO revision alone, or after the base in a dry run, or wait for its lane
if wanted eco; then
  if [ -n "$eco_pid" ]; then
    wait "$eco_pid"
    echo "=== the ECO revision's lane ended; its log:"
    cat "$out/eco_lane.log"
  else
    eco_lane
  fi
fi

# Count every step from its time file
passed=0
failed=0
failures=()
while read -r name; do
  code=1
  if [ -f "$out/$name.time" ]; then
    read -r _ _ code <"$out/$name.time"
  fi
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done <"$out/steps.list"

# Print and keep the step times
if [ -n "$sampler_pid" ]; then
  kill "$sampler_pid"
fi
echo
summary | tee "$out/steps.txt"
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
if [ "$dry" = 1 ]; then
  echo "signoff: dry run, $passed steps printed and none run"
  exit 0
fi
echo "signoff: $revisions: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
