#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export QT_QPA_PLATFORM=offscreen
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 25 "build/ci/$name.log"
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
step function signoff run signoff/lar_router.toml --only lock,design,bench,coverage,mutants -j 12 \
  --out build/signoff/ci-function

# FLOW TO PLACEMENT
step flow_place make synth floorplan place

# FLOW THROUGH DETAILED ROUTING
step flow_route make cts route eco final

# HAND-OFF VIEWS
step views make views
step views_check make views-check
step views_check_fails_on_bad_input bash tests/views_check_fails.sh

# LAYOUT CHECKS OF THE ROUTED BLOCK
# Sign-off's own checks of the routed layout: an illegal macro, an unconnected supply, an unrouted net or a
# router marker, or negative slack fails here unless signoff/pending lists it. Unconstrained endpoints and
# exceptions that match nothing are judged by the early run below, on the same constraints; on the routed
# block those two audits take over half an hour.
step routed_layout signoff run signoff/lar_router.toml --only lock,macros,grid,routing,slack \
  -j 12 --out build/signoff/ci-layout

# NETLIST CHECKS
step equiv make equiv
step equiv_fails_on_bad_input bash tests/equiv_fails.sh
step scan_sim make scan-sim
step scan_sim_fails_on_bad_input bash tests/scan_sim_fails.sh
step xcheck make xcheck
step xcheck_fails_on_bad_input bash tests/xcheck_fails.sh

# EARLY SIGN-OFF ON THE PLACED LAYOUT
step macro_lib make macro-lib
step early signoff run signoff/lar_router.toml --early build/flow/place.def

# FLOORPLAN AND SCAN RULES
step floorplan_rules openroad -no_splash -exit scripts/check_floorplan.tcl
step floorplan_rules_fail_on_bad_input bash tests/check_floorplan_fails.sh

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
