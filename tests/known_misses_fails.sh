#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d "${TMPDIR:-/tmp}/known_misses_fails.XXXXXX")
trap 'rm -rf "$work"' EXIT

# LOGS
# A check's log that fails only on a listed miss, one with a second wrong item on that rule, one with an unlisted
# rule, and one cut short before its closing line.
table="$work/misses.tsv"
printf 'check\trule\twrong\treason\n' > "$table"
printf 'views-check\tdriven-slow\tscan_in[1] setup -8.0 ps\ta listed miss\n' >> "$table"
listed="FAIL driven-slow: 170 arcs, largest difference -8.0 ps (scan_in[1] setup), tolerance 8.0 ps, 1 wrong: scan_in[1] setup -8.0 ps"
printf 'PASS layout: fine\n%s\nviews-check: FAIL\n' "$listed" > "$work/good.log"
printf 'PASS layout: fine\n%s\nviews-check: FAIL\n' "${listed/1 wrong: scan_in\[1\] setup -8.0 ps/2 wrong: scan_in[1] setup -8.0 ps, scan_in[3] setup -8.2 ps}" \
  > "$work/more.log"
printf 'FAIL pin-sides: 1 wrong: up_rx_valid south\n%s\nviews-check: FAIL\n' "$listed" > "$work/other.log"
printf 'PASS layout: fine\n%s\n' "$listed" > "$work/short.log"

# A rule without a list of wrong items is listed with the whole text of its line, which must not change.
printf 'check_floorplan\tutilization\t64.1%% at the floorplan, expected 62%% +/- 1 point, 65.4%% placed\ta listed miss\n' >> "$table"
printf 'FAIL utilization: 64.1%% at the floorplan, expected 62%% +/- 1 point, 65.4%% placed\ncheck_floorplan: FAIL\n' > "$work/whole.log"
printf 'FAIL utilization: 66.0%% at the floorplan, expected 62%% +/- 1 point, 67.1%% placed\ncheck_floorplan: FAIL\n' > "$work/changed.log"

status=0
python3 scripts/known_misses.py views-check "$work/good.log" --table "$table" || { echo "FAIL: the listed miss was refused"; status=1; }
for bad in more other short; do
  if python3 scripts/known_misses.py views-check "$work/$bad.log" --table "$table"; then
    echo "FAIL: the known-miss filter passed the $bad log"
    status=1
  fi
done
python3 scripts/known_misses.py check_floorplan "$work/whole.log" --table "$table" || { echo "FAIL: the listed whole line was refused"; status=1; }
if python3 scripts/known_misses.py check_floorplan "$work/changed.log" --table "$table"; then
  echo "FAIL: the known-miss filter passed a listed rule whose line changed"
  status=1
fi
[ $status -eq 0 ] && echo "PASS: the known-miss filter refuses a second wrong item, an unlisted rule, a log without its closing line and a changed line"
exit $status
