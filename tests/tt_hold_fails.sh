#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
mkdir -p build/targets

# No hold path in shift has a nanosecond to spare.
MODE=shift HOLD_SLACK_LIMIT=1000 $openroad -no_splash -threads 4 -exit scripts/tt_hold.tcl > build/targets/tt_hold_fails.log 2>&1
status=$?
grep -E "^(PASS|FAIL) " build/targets/tt_hold_fails.log

if [ $status -ne 1 ] || ! grep -q "^FAIL hold:" build/targets/tt_hold_fails.log; then
  echo "FAIL: the typical hold check passed or crashed with a slack limit of 1 ns (exit code $status)"
  exit 1
fi
echo "PASS: the typical hold check fails on a slack limit above the worst slack"
