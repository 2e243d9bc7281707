#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: tests/run_bench.sh [--four-state] [--seed N] [--build DIR] [--cases DIR] [RUN ...]" >&2
  exit 2
}

cd "$(dirname "$0")/.."
build=build/bench
cases=tests/cases
threads=3
seed=1
four_state=0
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --seed) shift; seed="${1:?}" ;;
    --build) shift; build="${1:?}" ;;
    --cases) shift; cases="${1:?}" ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  for config in "$cases"/*/config.hex; do
    [ -f "$config" ] && runs+=("$(basename "$(dirname "$config")")")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs under $cases" >&2
  exit 1
fi
# The four-state hook passes only the run name, so other case folders need the Verilator build.
if [ "$four_state" -eq 1 ] && [ "$cases" != tests/cases ]; then
  echo "--cases works only without --four-state" >&2
  exit 2
fi

# SOURCES
mkdir -p "$build"
{
  ls models/*.v
  echo rtl/sfr_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/sfr_pkg.sv$'
  echo tb/sfr_tb_pkg.sv tb/sfr_tb_ingress.sv tb/sfr_tb_drain.sv tb/sfr_tb_axi.sv tb/periconia_sfr_tb.sv \
    tb/sfr_tb_occupancy.sv tb/sfr_tb_forecast.sv \
    | tr ' ' '\n'
} > "$build/files.f"

# BUILD
if [ "$four_state" -eq 0 ]; then
  echo "building the testbench in $build/verilator"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" \
      --top-module periconia_sfr_tb -Mdir "$build/verilator" -f "$build/files.f" \
      > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
else
  source tools/bench_hooks.sh
fi

# KNOWN MISSES
# A run that fails on the RTL as it stands can be kept in as a listed miss, with the pattern of
# its first failure. A listed run that passes, or fails in another way, fails the script.
declare -A misses=()

# RUNS
passed=0
failed=0
missed=0
total=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  started=$(date +%s.%N)
  if [ "$four_state" -eq 0 ]; then
    "$build/verilator/Vpericonia_sfr_tb" "+test=$run" "+cases=$cases" +period_ns=0.709 \
      > "$log" 2>&1
  else
    log="$build/$run.four_state.log"
    bench_four_state_run "$build/files.f" "$run" "$seed" > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $started }")
  total=$(awk "BEGIN { print $total + $seconds }")
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    if [ -n "${misses[$run]:-}" ]; then
      failed=$((failed + 1))
      printf '%-14s FAIL %6.1f s  passes, but is listed as a miss\n' "$run" "$seconds"
    else
      printf '%-14s PASS %6.1f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
      passed=$((passed + 1))
    fi
  else
    reason=$(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $verdict")
    if [ -n "${misses[$run]:-}" ] && [[ "$reason" =~ ${misses[$run]} ]]; then
      missed=$((missed + 1))
      printf '%-14s MISS %6.1f s  %s\n' "$run" "$seconds" "$reason"
    else
      failed=$((failed + 1))
      printf '%-14s FAIL %6.1f s  %s\n' "$run" "$seconds" "$reason"
    fi
  fi
done
printf 'runs took %.1f s, %d listed misses failed as expected\n' "$total" "$missed"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
