#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
targets=${TARGETS_BUILD:-$flow_build/targets}
tables_made=$targets/hold_doc
layout=$flow_build/orfs/results/asap7/lar_router/base/6_final.def
work=$targets/hold_doc_fails
rm -rf "$work"
mkdir -p "$work"

# GOOD TABLES
# Copies of the tables that make hold-doc left, on which the generator must succeed.
tables=()
for mode in func shift capture; do
  for corner in slow typical fast; do
    table=$tables_made/hold_report.$mode.$corner.tsv
    if [ ! -s "$table" ]; then
      echo "FAIL: no table $table (make hold-doc makes them)"
      exit 1
    fi
    cp -p "$table" "$work/"
    tables+=("$work/hold_report.$mode.$corner.tsv")
  done
done
if ! python3 scripts/hold_doc.py --run test --layout "$layout" --output "$work/good.rst" "${tables[@]}" \
    > "$work/good.log" 2>&1 || [ ! -s "$work/good.rst" ]; then
  cat "$work/good.log"
  echo "FAIL: the generator failed on the tables as made"
  exit 1
fi

# Without a run named, as plain make signoff gives it, the generator succeeds and names none.
if ! python3 scripts/hold_doc.py --layout "$layout" --output "$work/no_run.rst" "${tables[@]}" \
    > "$work/no_run.log" 2>&1 || ! grep -q "an unnumbered run" "$work/no_run.rst"; then
  cat "$work/no_run.log"
  echo "FAIL: the generator failed on the tables as made without a run named"
  exit 1
fi

# BAD TABLE
# The first buffer's slack in shift at the typical corner loses its digits, as a write cut short leaves it.
bad=$work/hold_report.shift.typical.tsv
awk -F'\t' -v OFS='\t' '!/^#/ && $1 != "instance" && !done { $6 = "-."; done = 1 } { print }' "$bad" > "$bad.new"
mv "$bad.new" "$bad"
grep -q -P '\t-\.\t' "$bad" || { echo "FAIL: the table was not broken"; exit 1; }
echo "Bad: $(grep -m1 -P '\t-\.\t' "$bad" | cut -f1,6) in $bad"

# CHECK
python3 scripts/hold_doc.py --run test --layout "$layout" --output "$work/bad.rst" "${tables[@]}" \
  > "$work/bad.log" 2>&1
status=$?
cat "$work/bad.log"
if [ $status -eq 0 ] || [ -e "$work/bad.rst" ] || ! grep -q "is not a number" "$work/bad.log"; then
  echo "FAIL: the generator wrote a document from an unparsable table (exit code $status)"
  exit 1
fi
echo "PASS: the hold report generator fails on an unparsable table and writes no document"
