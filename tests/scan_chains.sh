#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?usage: scan_chains.sh NETLIST.v}
[ -s "$netlist" ] || { echo "no netlist $netlist" >&2; exit 1; }

python3 - "$netlist" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()

# CELLS AND ASSIGNS
cells = re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
driver = {}
flops = 0
for match in cells:
    kind, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S))
    pins = {pin: net.strip() for pin, net in pins.items()}
    if kind.startswith("SDFH"):
        flops += 1
        driver[pins.get("QN")] = ("flop", name, pins.get("SI"))
    elif re.match(r"(BUF|HB\dx)", kind):
        driver[pins.get("Y")] = ("buffer", name, pins.get("A"))
    elif kind.startswith(("INV", "CKINV")):
        driver[pins.get("Y")] = ("inverter", name, pins.get("A"))
    else:
        for pin in ("Y", "QN", "GCLK", "H", "L"):
            if pins.get(pin):
                driver.setdefault(pins[pin], ("cell " + kind, name, None))

for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    driver.setdefault(target, ("assign", target, source))

# CHAINS
# Walk back from each scan output. A chain that does not start at its own scan input is reported and left to the
# simulation, which then sees the wrong stream.
arguments = [f"+scan_flops={flops}"]
for chain in range(16):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    start = None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net == f"scan_in[{chain}]":
            start = net
            break
        kind, name, net_before = driver.get(net, ("nothing", net, None))
        if kind == "flop":
            length += 1
            inversions += 1
        elif kind == "inverter":
            inversions += 1
        elif kind not in ("buffer", "assign"):
            start = f"{kind} {name}"
            break
        net = net_before
    print(f"chain {chain}: {length} flops, {inversions} inversions, from {start or net}", file=sys.stderr)
    arguments += [f"+length_{chain}={length}", f"+inverts_{chain}={inversions % 2}"]

print(f"{flops} scan flops", file=sys.stderr)
print("\n".join(arguments))
EOF
