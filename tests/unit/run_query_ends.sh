#!/usr/bin/env bash
# Builds the query-end testbench with Verilator and runs each of its cases.
# Usage: tests/unit/run_query_ends.sh [case ...]   (default: all cases)
# Idle cycles after queries of one or two value beats are expected misses,
# counted on a line of their own, and fail the run only with STRICT_ENDS=1.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aim_query_ends}
seed=${SEED:-1}
strict=()
if [ "${STRICT_ENDS:-0}" = 1 ]; then
  strict=(+strict_ends)
fi
mkdir -p "$build"

cases=(formats stall offsets command none)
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
          "$root/tests/unit/aim_query_ends_tb.sv")

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module aim_query_ends_tb -Mdir "$build/obj" \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failed=0
miss_ends=0
miss_value=0
miss_offset=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  "$build/obj/Vaim_query_ends_tb" "+case=$name" "+seed=$seed" "${strict[@]}" > "$log" 2>&1 || true
  grep -E "^query end|^ERROR|^EXPECTED MISS|free query ends|result mismatches" "$log" | head -40 | sed "s/^/$name: /" || true
  counts=($(sed -n 's/^expected misses: \([0-9]*\) ends, \([0-9]*\) idle value cycles, \([0-9]*\) offset wait cycles$/\1 \2 \3/p' "$log") 0 0 0)
  miss_ends=$((miss_ends + counts[0]))
  miss_value=$((miss_value + counts[1]))
  miss_offset=$((miss_offset + counts[2]))
  if grep -q "^CASE PASS $name" "$log" && ! grep -q "ERROR" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
done

if [ "$miss_ends" -gt 0 ]; then
  echo "EXPECTED MISS query-ends: $miss_ends ends after queries of one or two value beats, $miss_value idle value cycles, $miss_offset offset wait cycles (seed $seed)"
fi
if [ "$failed" -eq 0 ]; then
  echo "PASS aim_query_ends_tb"
else
  echo "FAIL aim_query_ends_tb ($failed of ${#cases[@]} cases failed, seed $seed)"
  exit 1
fi
