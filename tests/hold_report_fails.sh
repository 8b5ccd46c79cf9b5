#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
flow_build=${FLOW_BUILD:-build/flow}
results=$flow_build/orfs/results/asap7/lar_router/base
mkdir -p build/targets/bad_hold

# BAD LAYOUT
# The first recorded hold buffer loses its cause in the layout's copy, as a repair that is not renamed leaves it.
buffer=$(awk -F'\t' 'NR == 2 { print $1 }' $results/hold_buffers.tsv)
bad=$(echo "$buffer" | sed -E 's/_(crossing|macro|scan|io|register)_([0-9]+)$/_\2/')
if [ -z "$buffer" ] || [ "$bad" = "$buffer" ] || ! grep -q -- "- $buffer " $results/6_final.def; then
  echo "FAIL: no recorded hold buffer to rename in $results"
  exit 1
fi
sed "s/\b$buffer /$bad /" $results/6_final.def > build/targets/bad_hold/6_final.def
grep -q -- "- $bad " build/targets/bad_hold/6_final.def || { echo "FAIL: $buffer not renamed"; exit 1; }
echo "Bad: $buffer renamed to $bad"

# CHECK
# The rename leaves every net as it was, so the copy keeps the layout's date and its parasitics still serve.
touch -r $results/6_final.def build/targets/bad_hold/6_final.def
FLOW_BUILD=$flow_build LAYOUT_DEF=build/targets/bad_hold/6_final.def MODE=shift CORNER=fast \
  $openroad -no_splash -threads 4 -exit scripts/hold_report.tcl > build/targets/hold_report_fails.log 2>&1
status=$?
grep -E "^(PASS|FAIL) " build/targets/hold_report_fails.log

if [ $status -ne 1 ] || ! grep -q "^FAIL attribution:" build/targets/hold_report_fails.log ||
   ! grep -q "^Hold buffers without a cause:.* $bad\b" build/targets/hold_report_fails.log; then
  echo "FAIL: the hold report passed or crashed on a hold buffer without a cause (exit code $status)"
  exit 1
fi
echo "PASS: the hold report fails on a hold buffer without a cause"
