#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?usage: stitch_spare_flop.sh NETLIST.v OUT.v}
out=${2:?usage: stitch_spare_flop.sh NETLIST.v OUT.v}

python3 - "$netlist" "$out" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()

back = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    kind = match.group(1)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S)}
    if kind.startswith("SDFH") and "QN" in pins:
        back[pins["QN"]] = ((match, pins), pins["SI"])
    elif re.match(r"(BUF|HB\dx|INV)", kind) and "Y" in pins:
        back[pins["Y"]] = (None, pins["A"])
assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)
back.update({target: (None, source) for target, source in assigns})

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
middle, pins = chain[len(chain) // 2]

# SPARE CLUSTER
# One spare flop tied off as the ECO places them, and one stitched into chain 5 ahead of the middle flop on its
# clock and scan enable.
ties = [f"spare_c99_low_{n}" for n in range(4)]
cells = [f" TIELOx1_ASAP7_75t_R spare_c99_tie_{n} (.L({tie}));" for n, tie in enumerate(ties)]
cells.append(f" SDFHx1_ASAP7_75t_R spare_c99_flop_0 (.CLK({ties[0]}),\n    .D({ties[1]}),\n    .SE({ties[2]}),\n"
             f"    .SI({ties[3]}));")
cells.append(f" SDFHx1_ASAP7_75t_R spare_c99_flop_1 (.CLK({pins['CLK']}),\n    .QN(spare_c99_flop_1_qn),\n"
             f"    .D({ties[1]}),\n    .SE({pins['SE']}),\n    .SI({pins['SI']}));")
wires = "".join(f" wire {net};\n" for net in ties + ["spare_c99_flop_1_qn"])

cell = re.sub(r"\.SI\((.*?)\)", ".SI(spare_c99_flop_1_qn)", middle.group(0), count=1, flags=re.S)
end = text.rindex("endmodule")
text = text[:middle.start()] + cell + text[middle.end():end] + "\n".join(cells) + "\n" + text[end:]
declarations = text.index("\n wire ")
text = text[:declarations + 1] + wires + text[declarations + 1:]
open(sys.argv[2], "w").write(text)
print(f"Bad: spare flop spare_c99_flop_1 stitched into chain 5 ahead of {middle.group(2)}, "
      f"flop {len(chain) - len(chain) // 2} of {len(chain)}")
PYTHON
