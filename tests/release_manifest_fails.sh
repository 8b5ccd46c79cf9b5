#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

manifest=${1:-signoff/released/lar_router.sha256}
work=${TMPDIR:-/tmp}/release_manifest_fails.$$
trap 'rm -rf "$work"' EXIT
mkdir -p "$work"
[ -s "$manifest" ] || { echo "FAIL: no manifest $manifest"; exit 1; }

# GOOD
if ! python3 scripts/release_manifest.py check "$manifest"; then
  echo "FAIL: the rebuilt inputs differ from $manifest, so its failing cases would prove nothing"
  exit 1
fi

# CHANGED INPUT
# A copy of one constraint file with one more comment stands in the manifest for the real one.
constraints=$(grep -m1 -o 'constraints/[^ ]*\.sdc$' "$manifest")
[ -n "$constraints" ] || { echo "FAIL: no constraint file in $manifest"; exit 1; }
{ cat "$constraints"; echo "# changed"; } > "$work/changed.sdc"
sed "s#  $constraints\$#  $work/changed.sdc#" "$manifest" > "$work/changed.sha256"
if python3 scripts/release_manifest.py check "$work/changed.sha256"; then
  echo "FAIL: a changed input passed"
  exit 1
fi

# DATES OF A GDS
# Only the dates of a GDS may differ: a copy with one coordinate moved must fail.
gds=$(grep -m1 -o '[^ ]*\.gds$' "$manifest")
[ -n "$gds" ] || { echo "FAIL: no GDS in $manifest"; exit 1; }
cp "$gds" "$work/changed.gds"
python3 - "$work/changed.gds" <<'PYTHON'
import struct
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
position = 0
while position < len(data):
    length, record = struct.unpack(">HH", data[position:position + 4])
    if record == 0x1003:  # the first XY record: one coordinate moves by one unit
        data[position + 7] ^= 0x01
        break
    position += length
else:
    sys.exit("no XY record")
open(path, "wb").write(data)
PYTHON
sed "s#  $gds\$#  $work/changed.gds#" "$manifest" > "$work/gds.sha256"
if python3 scripts/release_manifest.py check "$work/gds.sha256"; then
  echo "FAIL: a GDS with a changed record passed"
  exit 1
fi
echo "PASS: the release manifest check fails on a changed constraint file and on a moved GDS coordinate"
