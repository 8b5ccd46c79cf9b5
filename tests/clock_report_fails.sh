#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
mkdir -p build/targets

# Limits of 100 ps insertion and 5 ps skew lie below any tree that reaches 25,000 sinks.
MODE=shift CORNER=fast INSERTION_LIMIT=100 SKEW_LIMIT=5 $openroad -no_splash -threads 4 -exit scripts/clock_report.tcl \
  > build/targets/clock_report_fails.log 2>&1
status=$?
grep -E "^(PASS|FAIL) " build/targets/clock_report_fails.log

# A crash exits non-zero too, so a failure counts only with the failed limits and exit code 1.
if [ $status -ne 1 ]; then
  echo "FAIL: the clock report passed or crashed on limits below the measured trees (exit code $status)"
  exit 1
fi
missing=""
for name in insertion skew tree-spread; do
  grep -q "^FAIL $name:" build/targets/clock_report_fails.log || missing="$missing $name"
done
if [ -n "$missing" ]; then
  echo "FAIL: the clock report passed the limits:$missing"
  exit 1
fi
echo "PASS: the clock report fails on insertion, skew and tree spread limits below the measured figures"
