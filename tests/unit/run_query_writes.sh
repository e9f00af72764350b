#!/usr/bin/env bash
# Builds the testbench of writes, loads and resets around query ends with Verilator and runs its cases.
# Usage: tests/unit/run_query_writes.sh [case ...]   (default: all cases)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aim_query_writes}
seed=${SEED:-1}
mkdir -p "$build"

cases=(writes resets load short full late lanes)
if [ $# -gt 0 ]; then
  cases=("$@")
fi

sources=("$root/rtl/aim_pkg.sv")
for dir in rtl/common rtl/tile rtl/compactor rtl/top macros; do
  for file in "$root"/$dir/*.sv; do
    [ -e "$file" ] && sources+=("$file")
  done
done
sources+=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
          "$root/model/aim_model.sv"
          "$root/tb/aim_bench_pkg.sv"
          "$root/tests/unit/aim_query_writes_tb.sv")

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module aim_query_writes_tb -Mdir "$build/obj" \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failed=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  "$build/obj/Vaim_query_writes_tb" "+case=$name" "+seed=$seed" > "$log" 2>&1 || true
  grep -E "^ERROR|^load first|^16 queries" "$log" | head -20 | sed "s/^/$name: /" || true
  if grep -q "^CASE PASS $name" "$log" && ! grep -q "ERROR" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "PASS aim_query_writes_tb"
else
  echo "FAIL aim_query_writes_tb ($failed of ${#cases[@]} cases failed, seed $seed)"
  exit 1
fi
