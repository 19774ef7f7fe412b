#!/bin/bash
# Lint the front-end units

cd "$(dirname "$0")/../../.."
sources="rtl/prach_pkg.sv rtl/prach_filter_coefficients.sv rtl/prach_decimator_multiplier.sv rtl/prach_decimator_lane.sv"
failed=0
for top in prach_ingress prach_mixer prach_decimator prach_farrow; do
  for lanes in 6 8 12; do
    if [ "$top" != prach_decimator ] && [ "$lanes" != 8 ]; then
      continue
    fi
    parameter=""
    if [ "$top" = prach_decimator ]; then
      parameter="-GDECIM_MULTIPLIERS=$lanes"
    fi
    # Unused constants of the shared packages are not this unit's warnings
    warnings=$(verilator --lint-only -Wall -Wno-fatal $parameter $sources rtl/$top.sv --top-module $top 2>&1 \
      | grep '^%' | grep -v 'UNUSEDPARAM: rtl/prach_\(pkg\|filter_coefficients\).sv' | grep -v '^%Error: Exiting')
    if [ -n "$warnings" ]; then
      echo "lint $top $parameter: FAIL"
      echo "$warnings"
      failed=$((failed + 1))
    else
      echo "lint $top $parameter: clean"
    fi
  done
done
exit $failed
