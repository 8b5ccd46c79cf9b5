#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
place_def=${PLACE_DEF:-build/flow/place.def}
mkdir -p build/check

# BAD LAYOUT
if ! PLACE_DEF=$place_def $openroad -no_splash -exit tests/cases/bad_floorplan.tcl > build/check/bad_floorplan.log 2>&1 ||
   [ ! -s build/check/bad.def ]; then
  tail -20 build/check/bad_floorplan.log
  echo "FAIL: no bad layout made from $place_def"
  exit 1
fi
grep "^Bad:" build/check/bad_floorplan.log

# CHECK
PLACE_DEF=build/check/bad.def $openroad -no_splash -exit scripts/check_floorplan.tcl > build/check/bad_check.log 2>&1
status=$?
grep -E "^(PASS|FAIL) |rules, " build/check/bad_check.log

# A crash exits non-zero too, so a failure counts only with the check's closing line and exit code 1.
if [ $status -ne 1 ] || ! grep -q "rules, .* failed" build/check/bad_check.log; then
  echo "FAIL: the check passed or crashed on the bad layout (exit code $status)"
  exit 1
fi
missing=""
for rule in keep-outs pin-sides macro-orientation chains; do
  grep -q "^FAIL $rule:" build/check/bad_check.log || missing="$missing $rule"
done
if [ -n "$missing" ]; then
  echo "FAIL: the check missed the broken rules:$missing"
  exit 1
fi
echo "PASS: the check fails on the bad layout for keep-outs, pin-sides, macro-orientation and chains"
