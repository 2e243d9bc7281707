#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
threads=2
limit=300
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  echo "rumur not found (apt-get install rumur)"
  exit 1
fi

failures=0

# Build one verifier from a copy of MODEL with each sed expression applied.
build() {
  local name=$1 model=$2 options=$3
  shift 3
  cp "$model" "$out/$name.m"
  for expression in "$@"; do
    sed -i "$expression" "$out/$name.m"
    if cmp -s "$model" "$out/$name.m"; then
      echo "$name: switch did not apply: $expression"
      return 1
    fi
  done
  # shellcheck disable=SC2086
  rumur --deadlock-detection stuck --threads "$threads" $options -o "$out/$name.c" "$out/$name.m" \
    && cc -O3 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# A check must end with no error within the limit.
expect_pass() {
  local name=$1
  shift
  if ! build "$name" "$@"; then
    echo "$name: FAIL (build)"
    failures=$((failures + 1))
    return
  fi
  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  local states
  states=$(grep -oE "[0-9]+ states" "$out/$name.log" | tail -1)
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: PASS ($states, $((SECONDS - start)) s)"
  elif [ "$status" -eq 124 ]; then
    echo "$name: FAIL (time-out after $limit s)"
    failures=$((failures + 1))
  else
    echo "$name: FAIL (see $out/$name.log)"
    grep -m3 -E "failed|not hit|error" "$out/$name.log"
    failures=$((failures + 1))
  fi
}

# A broken variant must be caught by an error trace, not by a time-out or a crash.
expect_fail() {
  local name=$1 reason=$2
  shift 2
  if ! build "$name" "$@"; then
    echo "$name: FAIL (build)"
    failures=$((failures + 1))
    return
  fi
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "error trace for the error" "$out/$name.log"; then
    echo "$name: caught as expected ($reason):"
    grep -m1 -A2 "error trace for the error" "$out/$name.log" | grep -v "^\s*$" | tail -1
  else
    echo "$name: FAIL (expected an error trace for $reason, exit status $status)"
    failures=$((failures + 1))
  fi
}

messages="$root/model/tracker_messages.m"
pipeline="$root/model/tracker_pipeline.m"

# MESSAGE MODEL
expect_pass messages "$messages" ""

# PIPELINE MODEL
expect_pass pipeline "$pipeline" "--pack-state off"
expect_pass pipeline_sequences "$pipeline" "--pack-state off --bound 6" \
  's/^  TRAIL: false;/  TRAIL: true;/'

# CHECKS SEEN TO FAIL
expect_fail messages_response_race "a response overtaken by the timeout" "$messages" "" \
  's/^  RESPONSE_RACE: false;/  RESPONSE_RACE: true;/'
expect_fail pipeline_no_write_mask "an entry written in the cycle before its check" "$pipeline" "--pack-state off" \
  's/^  MASK_WRITTEN: true;/  MASK_WRITTEN: false;/'

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
