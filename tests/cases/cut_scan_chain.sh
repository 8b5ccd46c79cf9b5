#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?usage: cut_scan_chain.sh NETLIST.v OUT.v}
out=${2:?usage: cut_scan_chain.sh NETLIST.v OUT.v}

python3 - "$netlist" "$out" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()

# Each flop's QN leads back to its SI, and each buffer or inverter that repair put on a chain to its input.
back = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    kind = match.group(1)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S)}
    # Spare cells leave their outputs open.
    if kind.startswith("SDFH") and "QN" in pins:
        back[pins["QN"]] = (match, pins["SI"])
    elif re.match(r"(BUF|HB\dx|INV)", kind) and "Y" in pins:
        back[pins["Y"]] = (None, pins["A"])
back.update({target: (None, source) for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)})

# CHAIN 5 FROM ITS END
chain = []
seen = set()
net = "scan_out[5]"
while net in back and net not in seen:
    seen.add(net)
    cell, net = back[net]
    if cell:
        chain.append(cell)
if len(chain) < 3:
    sys.exit(f"chain 5 has {len(chain)} flops in {sys.argv[1]}")

middle = chain[len(chain) // 2]
cell = re.sub(r"\.SI\((.*?)\)", ".SI(1'b0)", middle.group(0), count=1, flags=re.S)
open(sys.argv[2], "w").write(text[:middle.start()] + cell + text[middle.end():])
print(f"Bad: chain 5 cut at {middle.group(2)}, flop {len(chain) - len(chain) // 2} of {len(chain)}")
PYTHON
