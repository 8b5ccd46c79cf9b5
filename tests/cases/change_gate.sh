#!/usr/bin/env bash
set -euo pipefail
netlist=${1:?usage: change_gate.sh NETLIST.v OUT.v}
out=${2:?usage: change_gate.sh NETLIST.v OUT.v}

python3 - "$netlist" "$out" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^(\s*)BUF(x\d+\w*?)_(ASAP7_75t_[A-Z]+)(\s+(\\\S+|\w+)\s*\([^;]*?\.Y\(ahb_resp\)[^;]*;)", text, re.M)
if not match:
    sys.exit(f"no buffer drives ahb_resp in {sys.argv[1]}")
indent, drive, library, rest, name = match.groups()
cell = f"{indent}INVx2_{library}{rest}"
open(sys.argv[2], "w").write(text[:match.start()] + cell + text[match.end():])
print(f"Bad: {name} (BUF{drive}, drives ahb_resp) changed to INVx2")
PYTHON
