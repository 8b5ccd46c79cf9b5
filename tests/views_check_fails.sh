#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
views=${VIEWS:-$flow_build/views}
bad=$views-bad
rm -rf "$bad" "$bad-check"
mkdir -p "$bad"

# BAD VIEWS
# The slow timing model stands in the fast one's place, as a session with both corners loaded can leave it, the
# LEF puts up_rx_valid on the south edge, and the func constraints are the project's own, which source the
# mean-arrival script. Every other view is the good one.
for view in "$views"/lar_router*; do
  [ -f "$view" ] && ln -s "$(realpath "$view")" "$bad/$(basename "$view")"
done
if [ ! -f "$views/lar_router_slow.lib" ] || [ ! -f "$views/lar_router.lef" ]; then
  echo "FAIL: no views in $views to break"
  exit 1
fi
if ! grep -q "^source " constraints/lar_router_func.sdc; then
  echo "FAIL: constraints/lar_router_func.sdc sources no script"
  exit 1
fi
rm "$bad/lar_router_fast.lib" "$bad/lar_router.lef" "$bad/lar_router_func.sdc"
cp "$views/lar_router_slow.lib" "$bad/lar_router_fast.lib"
cp constraints/lar_router_func.sdc "$bad/lar_router_func.sdc"
sed '/^  PIN up_rx_valid$/,/^  END up_rx_valid$/{s/LAYER M4 ;/LAYER M5 ;/;s/RECT .*/RECT  100.000 0.000 100.024 0.084 ;/}' \
  "$views/lar_router.lef" > "$bad/lar_router.lef"
if cmp -s "$views/lar_router.lef" "$bad/lar_router.lef"; then
  echo "FAIL: up_rx_valid not moved in the LEF"
  exit 1
fi
echo "Bad: the slow model as the fast one, up_rx_valid on the south edge, func constraints that source a script"

# CHECK
make --no-print-directory views-check FLOW_BUILD="$flow_build" VIEWS="$bad" > "$bad-check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^views-check:" "$bad-check.log"

# A crash fails too, so a failure counts only with the check's closing line and the rules that were broken.
if [ $status -eq 0 ] || ! grep -q "^views-check: FAIL" "$bad-check.log"; then
  echo "FAIL: the view check passed on the bad views (exit code $status)"
  exit 1
fi
missing=""
for rule in pin-sides pin-order arcs-upstream-receive-fast driven-fast standalone-func reference-pins-func; do
  grep -q "^FAIL $rule:" "$bad-check.log" || missing="$missing $rule"
done
# A rule that fails on the good views only where tests/known_misses.tsv lists the miss counts as passing here.
for rule in lef-pins arcs-upstream-receive-slow driven-slow standalone-shift reference-pins-shift \
    standalone-capture reference-pins-capture; do
  grep -q "^PASS $rule:" "$bad-check.log" || \
    python3 scripts/known_misses.py views-check "$bad-check.log" --rules "$rule" > /dev/null || \
    missing="$missing $rule (should pass)"
done
if [ -n "$missing" ]; then
  echo "FAIL: the view check missed:$missing"
  exit 1
fi
echo "PASS: the view check fails on a wrong-corner model, a pin on the wrong edge and constraints that source a script"
