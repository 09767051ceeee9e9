#!/bin/bash
# Arithmetic unit tests against the model

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FP_UNITS_BUILD:-$root/build/arith/fp_units}
rtl=${FP_UNITS_RTL:-$root/rtl}
simulator=${FP_UNITS_SIMULATOR:-verilator}
units="mul add exp recip bf16"
passed=0
failed=0
mkdir -p "$build"

# Regenerate the vectors and compare them with the committed ones
echo "checking tests/cases/fp_*.hex against the model"
if python3 "$root/tests/gen_fp_cases.py" --output "$build/cases" > "$build/cases.log" 2>&1; then
  stale=0
  for unit in $units; do
    if ! cmp -s "$build/cases/fp_$unit.hex" "$root/tests/cases/fp_$unit.hex"; then
      echo "  fp_$unit.hex differs from the model, rerun tests/gen_fp_cases.py"
      stale=1
    fi
  done
  if [ $stale -eq 0 ]; then
    echo "  vectors up to date"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
else
  cat "$build/cases.log"
  failed=$((failed + 1))
fi

# Build the bench
sources="$rtl/smb_pkg.sv $(ls "$rtl"/smb_fp_*.sv | tr '\n' ' ') $rtl/smb_bf16_round.sv $root/tests/fp_units/fp_unit_tb.sv"
echo "building the unit bench with $simulator in $build"
if [ "$simulator" = icarus ]; then
  command="vvp $build/fp_unit_tb.vvp"
  iverilog -g2012 -s fp_unit_tb -o "$build/fp_unit_tb.vvp" $sources > "$build/build.log" 2>&1
else
  command="$build/obj/Vfp_unit_tb"
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --top-module fp_unit_tb \
    -Mdir "$build/obj" $sources > "$build/build.log" 2>&1
fi
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "bench build failed"
  for unit in $units; do
    failed=$((failed + 1))
  done
  echo "$passed passed, $failed failed"
  exit 1
fi

# Run every unit
for unit in $units; do
  echo "running $unit"
  $command +unit=$unit +cases="$root/tests/cases/fp_$unit.hex" > "$build/$unit.log" 2>&1
  grep -v "^- " "$build/$unit.log" | sed 's/^/  /'
  if grep -q "^UNIT PASS" "$build/$unit.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
