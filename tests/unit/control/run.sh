#!/bin/sh
# Control unit tests: register file, scheduler and commit benches, top-level lint

root=$(cd "$(dirname "$0")/../../.." && pwd)

# Make a path given from the caller's folder absolute
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

scheduler_source=$(absolute "${SCHEDULER_SOURCE:-$root/rtl/prach_scheduler.sv}")
scheduler_bench=$(absolute "${SCHEDULER_BENCH:-$root/tests/unit/control/scheduler_tb.sv}")

# Build a copy of the scheduler or its bench in a folder named after the two
# files, so that runs on different copies can go side by side
build="$root/build/control"
if [ -n "$SCHEDULER_SOURCE$SCHEDULER_BENCH" ]; then
  build="$root/build/control-$(echo "$scheduler_source $scheduler_bench" | cksum | cut -d ' ' -f 1)"
  echo "scheduler $scheduler_source"
  echo "bench $scheduler_bench"
fi
if [ -n "$CONTROL_BUILD" ]; then
  build=$(absolute "$CONTROL_BUILD")
fi
mkdir -p "$build"
cd "$build" || exit 1

passed=0
failed=0

# Build and run one bench, counting its PASS and FAIL lines
run_bench() {
  bench=$1
  bench_file=$2
  shift 2
  echo "building $bench"
  rm -rf "obj_$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
       --top-module "$bench" -Mdir "obj_$bench" "$@" "$bench_file" \
       > "$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "running $bench"
  "./obj_$bench/V$bench" > "$bench.log" 2>&1
  grep -E "^(PASS|FAIL)" "$bench.log"
  bench_passed=$(grep -c "^PASS" "$bench.log")
  bench_failed=$(grep -c "^FAIL" "$bench.log")
  if ! grep -q "passed, 0 failed" "$bench.log"; then
    bench_failed=$((bench_failed > 0 ? bench_failed : 1))
  fi
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
}

clock_gate="$root/macros/ICGx1_ASAP7_75t_L.v $root/rtl/prach_clock_gate.sv"
run_bench regs_tb "$root/tests/unit/control/regs_tb.sv" "$root/rtl/prach_pkg.sv" $clock_gate \
  "$root/rtl/prach_sync.sv" "$root/rtl/prach_reset_sync.sv" "$root/rtl/prach_regs.sv"
run_bench scheduler_tb "$scheduler_bench" "$root/rtl/prach_pkg.sv" $clock_gate "$scheduler_source"
run_bench commit_tb "$root/tests/unit/control/commit_tb.sv" "$root/rtl/prach_pkg.sv" $clock_gate \
  "$root/rtl/prach_sync.sv" "$root/rtl/prach_reset_sync.sv" "$root/rtl/prach_regs.sv" "$scheduler_source"

# Lint the whole top, allowing only the package's unused constants
echo "linting prach"
for file in "$root"/rtl/*.sv; do
  case $file in
    */prach_pkg.sv) ;;
    */prach_scheduler.sv) echo "$scheduler_source" ;;
    *) echo "$file" ;;
  esac
done > files.f
if verilator --lint-only -Wall -Wno-UNUSEDPARAM -I"$root/rtl" "$root/tests/unit/clock_gate.vlt" \
     "$root/rtl/prach_pkg.sv" -f files.f \
     "$root"/macros/*.v --top-module prach > lint.log 2>&1; then
  echo "PASS lint"
  passed=$((passed + 1))
else
  echo "FAIL lint, see $build/lint.log"
  failed=$((failed + 1))
fi

# Run the chain model's timeline on its own small scenario
echo "running the chain model"
if /usr/bin/python3 "$root/model/prach_model.py" > model.log 2>&1 && grep -q "captured True" model.log; then
  echo "PASS model_timeline"
  passed=$((passed + 1))
else
  echo "FAIL model_timeline, see $build/model.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
