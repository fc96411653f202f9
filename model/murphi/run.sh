#!/usr/bin/env bash
# Protocol model runs
#
# Usage: model/murphi/run.sh [--counterexamples]
# Without options every model is checked as committed and must pass. With
# --counterexamples each documented design point is set back to the way the
# design documents read, and the run must end with the documented error.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=4
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# Build one model, with an optional constant set to a new value
build() {
  local name=$1 source=$2 change=${3:-}
  local model="$out/$name.m"
  if [ ! -f "$source" ]; then
    echo "FAIL: $source missing" >&2
    return 1
  fi
  cp "$source" "$model"
  local setting
  for setting in ${change//,/ }; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -qE "^  $constant : [0-9]+;" "$model"; then
      echo "FAIL: constant $constant not in $source" >&2
      return 1
    fi
    sed -i -E "s/^  $constant : [0-9]+;/  $constant : $value;/" "$model"
  done
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --counterexample-trace full --colour off \
    --output "$out/$name.c" "$model" || return 1
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" || return 1
}

# Run one verifier under the time limit and keep its log
verify() {
  local name=$1
  local log="$out/$name.log"
  local start=$SECONDS status
  timeout "$limit" "$out/$name" >"$log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s" >&2
    return 2
  fi
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  return "$status"
}

failures=0

# Check a model as committed, or at the sizes given
check() {
  local model=$1 change=${2:-}
  local name=$model
  if [ -n "$change" ]; then
    name="${model}_$(echo "$change" | tr -c 'A-Za-z0-9\n' '_' | tr 'A-Z' 'a-z')"
  fi
  echo "== $name: building${change:+ with $change}"
  if ! build "$name" "$here/$model.m" "$change"; then
    echo "FAIL: $name did not build" >&2
    failures=$((failures + 1))
    return
  fi
  echo "== $name: checking"
  if verify "$name" && grep -q "No error found" "$out/$name.log"; then
    echo "PASS: $name, $states in ${elapsed} s"
  else
    echo "FAIL: $name, see $out/$name.log" >&2
    grep -A3 "error trace for the error" "$out/$name.log" | sed -n 3p >&2
    failures=$((failures + 1))
  fi
}

# Reproduce one counterexample and match its message
expect() {
  local model=$1 change=$2 message=$3
  local name="${model}_${change%%=*}"
  echo "== $name: building with $change"
  if ! build "$name" "$here/$model.m" "$change"; then
    echo "FAIL: $name did not build" >&2
    failures=$((failures + 1))
    return
  fi
  verify "$name"
  if grep -q -- "$message" "$out/$name.log"; then
    echo "PASS: $name ends with \"$message\" after ${elapsed} s"
  else
    echo "FAIL: $name did not end with \"$message\", see $out/$name.log" >&2
    failures=$((failures + 1))
  fi
}

if [ "${1:-}" = "--counterexamples" ]; then
  expect release_order RECORD_ROOM=0 "record FIFO overflow"
  expect release_order RELEASED_BIT=0 "fragment paired with the split state of another key"
  expect release_order FOUR_PHASE=0 "from before a flush"
  expect release_order TOGGLE_FOLLOWS=0,RESETS=1,WRITES=1 "flush without a register write"
  expect release_order EARLY_START=0 "fragment paired with the split state of another key"
  expect release_order ARM_WITH_REQUEST=0 "fragment paired with the split state of another key"
else
  check release_order
  check release_order RESETS=1,WRITES=1
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures run(s) failed" >&2
  exit 1
fi
echo "all runs passed"
