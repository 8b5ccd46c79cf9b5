#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d "${TMPDIR:-/tmp}/release_manifest_fails.XXXXXX")
trap 'rm -rf "$work"' EXIT
kit_gds=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
[ -s "$kit_gds" ] || { echo "FAIL: no GDS at $kit_gds"; exit 1; }

# A SIGNED-OFF RELEASE
# A configuration that includes a second file, a constraint file and a GDS, as a whole run that passed lists them.
mkdir -p "$work/release"
cp constraints/lar_router_func.sdc "$work/release/func.sdc"
cp "$kit_gds" "$work/release/layout.gds"
echo 'include = ["release/common.toml"]' > "$work/release/release.toml"
echo 'design = "design.json"' > "$work/release/common.toml"
cat > "$work/report.json" <<EOF
{"verdict": "PASS", "not_run": [], "inputs": {"release/func.sdc": "", "release/layout.gds": ""}}
EOF
cd "$work"
manifest=release.sha256
python3 "$OLDPWD/scripts/release_manifest.py" write --report report.json --config release/release.toml \
  --release test --run test --output "$manifest" || { echo "FAIL: no manifest written"; exit 1; }
[ "$(grep -vc '^#' "$manifest")" -eq 4 ] || { cat "$manifest"; echo "FAIL: the manifest does not list 4 inputs"; exit 1; }
check() {
  python3 "$OLDPWD/scripts/release_manifest.py" check "$manifest"
}
check || { echo "FAIL: the unchanged inputs differ"; exit 1; }

# GDS DATES
# A rebuild writes new dates into BGNLIB and BGNSTR; the inputs must still read as the same.
edit_gds() {
  python3 - "$1" "$2" <<'PYTHON'
import struct
import sys
path, change = sys.argv[1:]
data = bytearray(open(path, "rb").read())
position = 0
while position < len(data):
    length, record = struct.unpack(">HH", data[position:position + 4])
    if length < 4 or record == 0x0400:
        break
    if change == "dates" and record in (0x0102, 0x0502):
        data[position + 4] ^= 0x01
    if change == "coordinate" and record == 0x1003:
        data[position + 7] ^= 0x01
        break
    position += length
open(path, "wb").write(data)
PYTHON
}
edit_gds release/layout.gds dates
cmp -s release/layout.gds "$kit_gds" && { echo "FAIL: the GDS dates were not changed"; exit 1; }
check || { echo "FAIL: a GDS with new dates only reads as changed"; exit 1; }

# CHANGED INPUTS
# One more comment in the constraints, one coordinate moved in the GDS, and a line added to the included
# configuration: each must read as changed.
cp release/func.sdc func.sdc.good
echo "# changed" >> release/func.sdc
check && { echo "FAIL: a changed constraint file passed"; exit 1; }
mv func.sdc.good release/func.sdc

cp release/layout.gds layout.gds.good
edit_gds release/layout.gds coordinate
check && { echo "FAIL: a GDS with a moved coordinate passed"; exit 1; }
mv layout.gds.good release/layout.gds

echo 'patience = 2' >> release/common.toml
check && { echo "FAIL: a changed included configuration passed"; exit 1; }
echo "PASS: the release manifest check ignores GDS dates and fails on a changed constraint file, GDS coordinate" \
  "and included configuration"
