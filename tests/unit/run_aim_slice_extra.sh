#!/usr/bin/env bash
# Builds the extra top-level bench with Verilator and runs its tests, all or those named.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aim_slice_extra}
mkdir -p "$build"

sources=("$root/rtl/aim_pkg.sv")
for dir in rtl/common rtl/tile rtl/compactor rtl/top macros; do
  sources+=("$root"/$dir/*.sv)
done
sources+=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/model/aim_model.sv" "$root/tb/aim_bench_pkg.sv"
          "$root/tests/unit/aim_slice_extra_tb.sv")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module aim_slice_extra_tb -Mdir "$build/obj" \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("test=lanes,seed=1" "test=lanes,seed=2" "test=epoch,seed=1" "test=ranking,seed=1" "test=window,seed=1"
        "test=commands,seed=1" "test=epoch_load,seed=1" "test=reset_load,seed=1")
fi

passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  log="$build/${run//[=,]/_}.log"
  args=()
  IFS=',' read -ra fields <<< "$run"
  for field in "${fields[@]}"; do
    args+=("+$field")
  done
  "$build/obj/Vaim_slice_extra_tb" "${args[@]}" +period_ns=1 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    echo "PASS $run"
    passed=$((passed + 1))
  else
    echo "FAIL $run"
    grep -m3 "ERROR\|%Error\|Assertion" "$log" || tail -n 3 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
