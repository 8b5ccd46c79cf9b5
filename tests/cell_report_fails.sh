#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
mkdir -p build/targets

# An SLVT limit of 1% lies below any share that the flow leaves.
SLVT_LIMIT=1 $openroad -no_splash -threads 4 -exit scripts/cell_report.tcl > build/targets/cell_report_fails.log 2>&1
status=$?
grep -E "^(PASS|FAIL) " build/targets/cell_report_fails.log

if [ $status -ne 1 ] || ! grep -q "^FAIL slvt:" build/targets/cell_report_fails.log; then
  echo "FAIL: the cell report passed or crashed with an SLVT limit of 1% (exit code $status)"
  exit 1
fi
echo "PASS: the cell report fails on an SLVT limit below the measured share"
