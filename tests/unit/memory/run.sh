#!/usr/bin/env bash
# Memory unit tests

set -u
cd "$(dirname "$0")/../../.."
build=build/memory
cases=$build/cases
threads=${THREADS:-2}

runs=(
  "store"
  "store +extra=24"
  "accumulator_r1"
  "accumulator_r2"
  "accumulator_r2 +extra=22"
  "accumulator_r2 +extra=23"
  "accumulator_r2 +extra=24"
  "accumulator_r4"
  "accumulator_r12"
  "lte_capture_during_nr_engine"
  "nr_capture_during_lte_engine"
  "both_captures"
  "reset"
)

# Write the cases from the model
mkdir -p "$cases"
for test in $(printf '%s\n' "${runs[@]}" | cut -d' ' -f1 | sort -u); do
  echo "memory tests: writing case $test"
  python3 tests/unit/memory/cases.py "$test" "$cases/$test" 1 || exit 1
done

# Build the testbench
echo "memory tests: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -j "$threads" --top-module memory_tb -Mdir "$build/obj" -o memory_tb \
  rtl/prach_pkg.sv macros/fakeram_256x128.v macros/ICGx1_ASAP7_75t_L.v \
  rtl/prach_clock_gate.sv rtl/prach_sram_256x128.sv \
  rtl/prach_accumulator.sv rtl/prach_store.sv tests/unit/memory/memory_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# Run each test
passed=0
failed=0
for run in "${runs[@]}"; do
  set -- $run
  test=$1
  shift
  log="$build/$(echo "$run" | tr ' +=' '___').log"
  "$build/obj/memory_tb" +test="$test" +cases="$cases" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
    passed=$((passed + 1))
    echo "memory tests: PASS $run ($(grep -o '[0-9]* points checked' "$log"))"
  else
    failed=$((failed + 1))
    echo "memory tests: FAIL $run (see $log)"
    grep 'ERROR' "$log" | head -5
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
