#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count. Steps that don't depend on each other
# run side by side, each group in its own order.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export QT_QPA_PLATFORM=offscreen
mkdir -p build/ci
results=build/ci/results.txt
rm -f "$results"
started=$SECONDS

step() {
  local name="$1"
  shift
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "build/ci/$name.log" 2>&1; then
    verdict=PASS
  fi
  echo "$verdict $name ($((SECONDS - start)) s, ended $((SECONDS - started)) s in)" >> "$results"
  {
    echo "=== $verdict $name ($((SECONDS - start)) s)"
    tail -n 25 "build/ci/$name.log"
  } > "build/ci/$name.tail"
}

# A step whose group stopped before it fails too.
expect() {
  for name in "$@"; do
    grep -q " $name (" "$results" || echo "FAIL $name (never ran)" >> "$results"
  done
}

# TOOLS
# A missing tool fails here rather than letting a later step skip silently.
tools_present() {
  local missing=0
  for tool in signoff verilator openroad klayout make python3 sha256sum \
      $(make -s -f tools/tools.mk -f - print-tools <<< 'print-tools: ; @echo $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)'); do
    if ! command -v "$tool" > /dev/null; then
      echo "missing: $tool"
      missing=1
    fi
  done
  [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing: $FLOW_HOME/platforms/asap7"; missing=1; }
  return $missing
}
step tools tools_present

# FUNCTION
# Beside the flow, on six cores.
function_group() {
  step function signoff run signoff/lar_router.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function
}

# EARLY SIGN-OFF ON THE PLACED LAYOUT, FLOORPLAN AND SCAN RULES
placed_group() {
  step macro_lib make macro-lib
  step early signoff run signoff/lar_router.toml --early build/flow/place.def
  step floorplan_rules known_misses_only check_floorplan openroad -no_splash -exit scripts/check_floorplan.tcl
  step floorplan_rules_fail_on_bad_input bash tests/check_floorplan_fails.sh
}

# NETLIST CHECKS OF THE FLOW
netlist_group() {
  step equiv make equiv
  step equiv_fails_on_bad_input bash tests/equiv_fails.sh
  step scan_sim make scan-sim
  step scan_sim_fails_on_bad_input bash tests/scan_sim_fails.sh
  step xcheck make xcheck
  step xcheck_fails_on_bad_input bash tests/xcheck_fails.sh
}

# KNOWN MISSES
# A project check passes here when it passes, or when every rule that it fails is listed with the same wrong items
# in tests/known_misses.tsv, with its reason. The check itself still prints FAIL, and make signoff fails on it.
known_misses_only() {
  local check=$1
  shift
  local log="build/ci/$check.full"
  if "$@" > "$log" 2>&1; then
    cat "$log"
    return 0
  fi
  cat "$log"
  python3 scripts/known_misses.py "$check" "$log"
}

# THE SPARE-CELL ECO, THE FINAL LAYOUT AND ITS HAND-OFF VIEWS
# Sign-off's own checks of the routed layout: an illegal macro, an unconnected supply, an unrouted net or a router
# marker, or negative slack fails here unless signoff/pending lists it. Unconstrained endpoints and exceptions
# that match nothing are judged by the early run, on the same constraints; on the routed block those two audits
# take over half an hour.
spares_group() {
  step spares make spares
  grep -q "^PASS spares " "$results" || return
  step spares_layout signoff run signoff/lar_router_spares.toml --only lock,frozen,macros,grid,routing,slack \
    -j 8 --out build/signoff/ci-spares-layout &
  step spare_report make spare-report FLOW_BUILD=build/spares
  step spare_report_fails_on_bad_input bash tests/spare_report_fails.sh
  step spares_equiv make equiv FLOW_BUILD=build/spares
  step spares_scan_sim make scan-sim FLOW_BUILD=build/spares
  step views make views FLOW_BUILD=build/spares
  step views_check known_misses_only views-check make views-check FLOW_BUILD=build/spares
  step known_misses_fails_on_bad_input bash tests/known_misses_fails.sh
  step views_check_fails_on_bad_input env FLOW_BUILD=build/spares bash tests/views_check_fails.sh
  wait
}

flow_group() {
  step flow_place make synth floorplan place
  grep -q "^PASS flow_place " "$results" || return
  placed_group &
  step flow_route make cts route eco final
  grep -q "^PASS flow_route " "$results" || { wait; return; }
  netlist_group &
  spares_group &
  wait
}

function_group &
flow_group &
wait

expect function flow_place macro_lib early floorplan_rules floorplan_rules_fail_on_bad_input flow_route \
  equiv equiv_fails_on_bad_input scan_sim scan_sim_fails_on_bad_input xcheck xcheck_fails_on_bad_input \
  spares spares_layout spare_report \
  spare_report_fails_on_bad_input spares_equiv spares_scan_sim views views_check known_misses_fails_on_bad_input \
  views_check_fails_on_bad_input
for tail in build/ci/*.tail; do
  cat "$tail"
done
failures=$(grep -c "^FAIL " "$results")
passes=$(grep -c "^PASS " "$results")
cat "$results"
echo "ci: $passes passed, $failures failed, $((SECONDS - started)) s"
[ "$failures" -eq 0 ]
