#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?usage: scan_chains.sh NETLIST.v}
[ -s "$netlist" ] || { echo "no netlist $netlist" >&2; exit 1; }

python3 - "$netlist" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()

# CELLS AND ASSIGNS
# Spare flops (spare_*) stay out of the chains, because stitching them in would reorder the chains of a signed-off
# layout. They are not counted as scan flops, and their SI and SE must be tied off.
cells = re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
driver = {}
flops = 0
spares = {}
for match in cells:
    kind, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S))
    pins = {pin: net.strip() for pin, net in pins.items()}
    if kind.startswith("SDFH"):
        if name.lstrip("\\").startswith("spare_"):
            spares[name] = (pins.get("SI"), pins.get("SE"))
            role = "spare flop"
        else:
            flops += 1
            role = "flop"
        if pins.get("QN"):
            driver[pins["QN"]] = (role, name, pins.get("SI"))
    elif re.match(r"(BUF|HB\dx)", kind):
        driver[pins.get("Y")] = ("buffer", name, pins.get("A"))
    elif kind.startswith(("INV", "CKINV")):
        driver[pins.get("Y")] = ("inverter", name, pins.get("A"))
    elif kind.startswith(("TIELO", "TIEHI")):
        driver[pins.get("L") or pins.get("H")] = ("tie", name, None)
    else:
        for pin in ("Y", "QN", "GCLK", "H", "L"):
            if pins.get(pin):
                driver.setdefault(pins[pin], ("cell " + kind, name, None))

for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    driver.setdefault(target, ("assign", target, source))


def tied(net):
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            return True
        kind, _, source = driver.get(net, ("nothing", net, None))
        if kind == "tie":
            return True
        if kind != "assign":
            return False
        net = source
    return False


# CHAINS
# Walk back from each scan output. A chain that does not start at its own scan input is reported and left to the
# simulation, which then sees the wrong stream.
arguments = [f"+scan_flops={flops}"]
stitched_spares = []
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
        if kind in ("flop", "spare flop"):
            length += 1
            inversions += 1
            if kind == "spare flop":
                stitched_spares.append(name)
                print(f"spare flop {name} is on chain {chain}", file=sys.stderr)
        elif kind == "inverter":
            inversions += 1
        elif kind not in ("buffer", "assign"):
            start = f"{kind} {name}"
            break
        net = net_before
    print(f"chain {chain}: {length} flops, {inversions} inversions, from {start or net}", file=sys.stderr)
    arguments += [f"+length_{chain}={length}", f"+inverts_{chain}={inversions % 2}"]

# SPARE FLOPS
untied = [name for name, (scan_input, enable) in spares.items() if not (tied(scan_input) and tied(enable))]
for name in untied:
    scan_input, enable = spares[name]
    print(f"spare flop {name} is not tied off (SI {scan_input}, SE {enable})", file=sys.stderr)
arguments += [f"+spare_flops={len(spares)}", f"+spare_stitched={len(stitched_spares)}",
              f"+spare_untied={len(untied)}"]

print(f"{flops} scan flops", file=sys.stderr)
outside = len(spares) - len(stitched_spares)
if outside:
    print(f"{outside} spare flops (spare_*) are outside the chains, since stitching them in would reorder the "
          "chains of the signed-off layout", file=sys.stderr)
print("\n".join(arguments))
EOF
