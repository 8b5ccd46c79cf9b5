#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
passed=0
failed=0

for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

fail() {
  echo "FAIL: $1"
  failed=$((failed + 1))
}

# check MODEL [FAULT PATTERN]
# A planted fault must stop the run with a message that matches PATTERN. It
# runs on one thread, so that the counterexample is the shortest and the same
# every time.
check() {
  model=$1
  fault=${2:-}
  expect=${3:-}
  name=$model${fault:+.$fault}
  source=$root/model/$model.m

  if [ ! -f "$source" ]; then
    fail "$name: $source is missing"
    return
  fi
  threads=4
  if [ -n "$fault" ]; then
    threads=1
    sed "s/^\(  $fault : \)false;/\1true;/" "$source" > "$out/$name.m"
    if ! grep -q "^  $fault : true;" "$out/$name.m"; then
      fail "$name: no constant $fault in $model.m"
      return
    fi
    source=$out/$name.m
  fi

  if ! rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$source" \
      > "$out/$name.rumur.log" 2>&1; then
    fail "$name: rumur rejects the model, see $out/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    fail "$name: the verifier does not compile, see $out/$name.cc.log"
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1)

  if [ -z "$fault" ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS: $name, $states, ${seconds} s"
      passed=$((passed + 1))
    else
      fail "$name: exit $code after ${seconds} s, see $out/$name.log"
    fi
  elif [ "$code" -eq 124 ]; then
    fail "$name: no counterexample within $limit s"
  elif [ "$code" -eq 0 ]; then
    fail "$name: the planted fault passes"
  elif grep -qE "$expect" "$out/$name.log"; then
    echo "PASS: $name is caught, $(grep -oE "$expect" "$out/$name.log" | head -n 1)"
    passed=$((passed + 1))
  else
    fail "$name: stops for another reason, see $out/$name.log"
  fi
}

# MODELS AS WRITTEN
check lar_messages
check lar_pipeline

# PLANTED FAULTS
late="tag reused while a response to its last owner can still arrive|response reaches a free tag"
check lar_messages DUPLICATE_RESPONSES "$late"
check lar_messages LATE_RESPONSES "$late"
check lar_messages BUG_EARLY_TAG_RETURN "$late"
check lar_messages BUG_QUARANTINE_FROM_TIMEOUT "$late"
check lar_messages BUG_RETURN_BEFORE_READ 'invariant "a live forward holds its tag" failed'
check lar_messages BUG_NO_DRAIN "sequence reused while an engine result for its last request can still arrive"
check lar_pipeline DUPLICATE_RESPONSES "$late"
check lar_pipeline BUG_SHARED_TAG_RESERVATION "allocation finds no free tag in the bank"
check lar_pipeline BUG_READY_WITH_WRITE "merge reads an empty (local|forwarded) store entry"
check lar_pipeline BUG_EARLY_TAG_RETURN "$late"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
