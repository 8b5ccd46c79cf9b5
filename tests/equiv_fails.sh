#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
flow_build=${FLOW_BUILD:-build/flow}
bad=$flow_build/checks/bad_gate
mkdir -p "$bad"

# BAD NETLIST
netlist=$($make -s --no-print-directory FLOW_BUILD="$flow_build" checks-netlist) || { echo "FAIL: no netlist"; exit 1; }
bash tests/cases/change_gate.sh "$netlist" "$bad/netlist.v" || { echo "FAIL: no bad netlist made from $netlist"; exit 1; }

# CHECK
$make --no-print-directory FLOW_BUILD="$flow_build" CHECKS_BUILD="$bad" NETLIST="$bad/netlist.v" equiv > "$bad/equiv.log" 2>&1
status=$?
grep "^equiv: " "$bad/equiv.log"

# Only a found difference counts: no proof, a crash or a time-out would fail for the wrong reason.
if [ $status -eq 0 ] || ! grep -q "^equiv: FAIL, the netlist differs from the RTL" "$bad/equiv.log"; then
  tail -20 "$bad/equiv.log"
  echo "FAIL: the equivalence check did not find the changed gate (exit code $status)"
  exit 1
fi
echo "PASS: the equivalence check finds the changed gate"
