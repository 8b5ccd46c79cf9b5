#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
flow_build=${FLOW_BUILD:-build/flow}
bad=$flow_build/checks/bad_chain
spare=$flow_build/checks/bad_spare
mkdir -p "$bad" "$spare"

# BAD NETLISTS
netlist=$($make -s --no-print-directory FLOW_BUILD="$flow_build" checks-netlist) || { echo "FAIL: no netlist"; exit 1; }
bash tests/cases/cut_scan_chain.sh "$netlist" "$bad/netlist.v" || { echo "FAIL: no bad netlist made from $netlist"; exit 1; }
bash tests/cases/stitch_spare_flop.sh "$netlist" "$spare/netlist.v" ||
  { echo "FAIL: no netlist with a stitched spare flop made from $netlist"; exit 1; }

# CUT CHAIN
$make --no-print-directory FLOW_BUILD="$flow_build" CHECKS_BUILD="$bad" NETLIST="$bad/netlist.v" scan-sim > "$bad/scan.log" 2>&1
status=$?
grep -h -E "^FAIL" "$bad/scan/sim.log"

# The cut chain alone must fail; the other fifteen show that the simulation itself ran.
if [ $status -eq 0 ] || ! grep -q "^FAIL chain 5:" "$bad/scan/sim.log" ||
   [ "$(grep -c "^PASS chain" "$bad/scan/sim.log")" -ne 15 ]; then
  tail -20 "$bad/scan.log"
  echo "FAIL: the scan simulation did not fail on chain 5 alone (exit code $status)"
  exit 1
fi
echo "PASS: the scan simulation fails on the cut chain"

# SPARE FLOP ON A CHAIN
$make --no-print-directory FLOW_BUILD="$flow_build" CHECKS_BUILD="$spare" NETLIST="$spare/netlist.v" scan-sim \
  > "$spare/scan.log" 2>&1
status=$?
grep -h -E "^FAIL" "$spare/scan/sim.log"

# Chain 5 still shifts with the spare flop in it, so only the spare rule may fail.
if [ $status -eq 0 ] ||
   ! grep -q -E "^FAIL spare flops: 1 of [0-9]+ on a chain, 1 not tied off" "$spare/scan/sim.log" ||
   [ "$(grep -c "^PASS chain" "$spare/scan/sim.log")" -ne 16 ] ||
   [ "$(grep -c "^FAIL" "$spare/scan/sim.log")" -ne 1 ]; then
  tail -20 "$spare/scan.log"
  echo "FAIL: the scan simulation did not fail on the spare flop alone (exit code $status)"
  exit 1
fi
echo "PASS: the scan simulation fails on a spare flop stitched into chain 5"
