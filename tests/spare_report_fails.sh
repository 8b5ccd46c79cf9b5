#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

layout=${SPARES_DEF:-build/spares/orfs/results/asap7/lar_router/base/6_final.def}
plan=${SPARE_PLAN:-eco/spare_clusters.tsv}
work=${TARGETS_BUILD:-build/targets}/spare_report_fails
rm -rf "$work"
mkdir -p "$work"

report() {
  python3 scripts/spare_report.py --plan "$plan" "$@"
}

# GOOD LAYOUT
if [ ! -s "$layout" ] || [ ! -s "$plan" ]; then
  echo "FAIL: no layout with spares at $layout or no plan at $plan"
  exit 1
fi
report "$layout" > "$work/good.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/good.log"
if [ $status -ne 0 ] || ! grep -q "^spare_report: PASS$" "$work/good.log"; then
  echo "FAIL: the spare report does not pass on $layout (exit code $status)"
  exit 1
fi
if ! report --list "$work/spares.tsv" "$layout" > "$work/list.log" 2>&1 ||
   ! report --compare "$work/spares.tsv" "$layout" > "$work/good_list.log" 2>&1; then
  cat "$work/list.log" "$work/good_list.log" 2>/dev/null
  echo "FAIL: the spare-cell list of $layout was not written or does not match it"
  exit 1
fi

# BAD LAYOUTS
# The first planned cluster loses its cells, its nets and its pins on other nets, and the section counts are
# lowered to match, so the copy stays a well-formed DEF.
cluster=$(awk -F'\t' '!/^#/ && NF && !header { header = 1; next } !/^#/ && NF { print $1; exit }' "$plan")
prefix=spare_${cluster}_
deleted=$work/deleted_cluster.def
awk -v prefix="$prefix" '
  /^COMPONENTS [0-9]+ ;/ { section = "components" }
  /^NETS [0-9]+ ;/ { section = "nets" }
  /^END (COMPONENTS|NETS)/ { section = "" }
  FNR == NR { if ($1 == "-" && index($2, prefix) == 1) removed[section]++; next }
  /^COMPONENTS [0-9]+ ;/ { $2 -= removed["components"] }
  /^NETS [0-9]+ ;/ { $2 -= removed["nets"] }
  section == "components" && $1 == "-" && index($2, prefix) == 1 { next }
  section == "nets" && $1 == "-" && index($2, prefix) == 1 { skipping = 1 }
  skipping { if ($0 ~ /;[[:space:]]*$/) skipping = 0; next }
  section == "nets" && index($0, prefix) { gsub(" \\( " prefix "[^ ]+ [^ ]+ \\)", "") }
  { print }
  END { print removed["components"] + 0, removed["nets"] + 0 > "/dev/stderr" }
' "$layout" "$layout" > "$deleted" 2> "$work/deleted.counts"
read -r components nets < "$work/deleted.counts"
if [ -z "$cluster" ] || [ "${components:-0}" -eq 0 ] || grep -q "$prefix" "$deleted"; then
  echo "FAIL: no cluster deleted from $layout"
  exit 1
fi
echo "Bad: cluster $cluster deleted ($components cells, $nets nets)"

# The first spare input on a tie net moves to the first net outside the spares, as a wrong ECO connection leaves it.
pin=$(awk '
  /^NETS [0-9]+ ;/ { section = "nets" }
  /^END NETS/ { exit }
  section != "nets" { next }
  $1 == "-" { net = $2 }
  net ~ /^spare_c[0-9]+_low_[0-9]+$/ {
    line = $0
    while (match(line, /\( spare_[^ ]+ [^ ]+ \)/)) {
      token = substr(line, RSTART, RLENGTH)
      line = substr(line, RSTART + RLENGTH)
      split(token, part, " ")
      if (part[2] !~ /_tie_[0-9]+$/) { print token; exit }
    }
  }
' "$layout")
if [ -z "$pin" ]; then
  echo "FAIL: no spare input on a tie net in $layout"
  exit 1
fi
moved=$work/moved_input.def
awk -v pin="$pin" '
  /^NETS [0-9]+ ;/ { section = "nets" }
  /^END NETS/ { section = "" }
  section == "nets" && (at = index($0, " " pin)) { $0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1) }
  section == "nets" && !inserted && $1 == "-" && $2 !~ /^spare_/ { sub(/- [^ ]+/, "& " pin); inserted = 1 }
  { print }
' "$layout" > "$moved"
net=$(grep -F -- "$pin" "$moved" | awk '$1 == "-" { print $2 }')
instance_pin=$(echo "$pin" | awk '{ print $2 "/" $3 }')
if [ "$(grep -c -F -- "$pin" "$moved")" -ne 1 ] || [ -z "$net" ]; then
  echo "FAIL: no spare input moved off its tie net in $layout"
  exit 1
fi
echo "Bad: $instance_pin moved to net $net"

# CHECK
# A crash or an input that cannot be read exits 1 as well, so only the broken rule, named with its offender, counts.
failed=""
report "$deleted" > "$work/deleted_cluster.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/deleted_cluster.log"
if [ $status -ne 1 ] || ! grep -q "^FAIL clusters:.*[( ]$cluster absent" "$work/deleted_cluster.log"; then
  failed="$failed cluster-deleted"
fi
report --compare "$work/spares.tsv" "$deleted" > "$work/deleted_list.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/deleted_list.log"
if [ $status -ne 1 ] || ! grep -q "^FAIL list:.* ${prefix}[^ ]* is in the list only" "$work/deleted_list.log"; then
  failed="$failed list-compare"
fi
report "$moved" > "$work/moved_input.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/moved_input.log"
if [ $status -ne 1 ] || ! grep -q -F "$instance_pin on $net" "$work/moved_input.log" ||
   ! grep -q "^FAIL ties:" "$work/moved_input.log"; then
  failed="$failed input-moved"
fi
if [ -n "$failed" ]; then
  echo "FAIL: the spare report passed or failed for another reason on:$failed"
  exit 1
fi
echo "PASS: the spare report fails on a deleted cluster and on a spare input off its tie net, and the list" \
  "comparison on the deleted cluster"
