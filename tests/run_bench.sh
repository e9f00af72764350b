#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every bench run.
# Usage: tests/run_bench.sh [test ...]   (default: all runs)
# Set RANDOM_START=1 to start flip-flops and memories at random values.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
period=${PERIOD_NS:-1.0}
mkdir -p "$build/runs"

runs=(workload latency longlist build repeats empty backpressure epoch modes review registers resets)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

files=("$root/rtl/aim_pkg.sv")
for dir in rtl/common rtl/tile rtl/compactor rtl/top macros; do
  for file in "$root"/$dir/*.sv; do
    [ -e "$file" ] && files+=("$file")
  done
done
files+=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
        "$root/model/aim_model.sv"
        "$root/tb/aim_bench_pkg.sv"
        "$root/tb/aim_slice_tb.sv")

options=()
plusargs=()
if [ "${RANDOM_START:-0}" = 1 ]; then
  options+=(--x-initial unique --x-assign unique)
  plusargs+=(+verilator+rand+reset+2)
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
  "${options[@]}" --top-module aim_slice_tb -Mdir "$build/obj" \
  "${files[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

passed=0
failed=0
start=$(date +%s.%N)
for test in "${runs[@]}"; do
  seed=1
  log="$build/runs/$test.log"
  (cd "$root" && "$build/obj/Vaim_slice_tb" "+test=$test" "+seed=$seed" \
      "${plusargs[@]}" "+verilator+seed+$seed" "+period_ns=$period") > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS  $test  $figures"
  else
    failed=$((failed + 1))
    echo "FAIL  $test  $(grep -m1 'ERROR' "$log" || tail -1 "$log")"
  fi
done
awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "runs took %.1f s\n", e - s }'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
