#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
flow_build=${FLOW_BUILD:-build/flow}
bad=$flow_build/checks/bad_reset
rm -rf "$bad"
mkdir -p "$bad"

# BAD RTL
cp -r rtl "$bad/rtl"
if ! patch -s -p1 -d "$bad" < tests/cases/tx_valid_no_reset.patch; then
  echo "FAIL: the patch does not apply to rtl/"
  exit 1
fi

# CHECK
$make --no-print-directory FLOW_BUILD="$flow_build" CHECKS_BUILD="$bad" XCHECK_ROOT="$bad" XCHECK_NETLIST= xcheck \
  > "$bad/xcheck.log" 2>&1
status=$?
grep -h "^FAIL" "$bad/xcheck/rtl.log"

# Both transmit framers lose the reset; every other output stays known.
if [ $status -eq 0 ] || ! grep -q "^FAIL up_tx_valid:" "$bad/xcheck/rtl.log" ||
   ! grep -q "^FAIL dn_tx_valid:" "$bad/xcheck/rtl.log" || [ "$(grep -c "^PASS " "$bad/xcheck/rtl.log")" -ne 6 ]; then
  tail -20 "$bad/xcheck.log"
  echo "FAIL: the x check did not fail on the transmit valids alone (exit code $status)"
  exit 1
fi
echo "PASS: the x check fails on the RTL without the transmit valid reset"
