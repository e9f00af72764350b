#!/usr/bin/env bash
# Builds and runs the top-level smoke test with Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aim_slice_smoke}
mkdir -p "$build"

sources=("$root/rtl/aim_pkg.sv")
for dir in rtl/common rtl/tile rtl/compactor rtl/top macros; do
  sources+=("$root"/$dir/*.sv)
done
sources+=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/aim_slice_smoke_tb.sv")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module aim_slice_smoke_tb -Mdir "$build/obj" \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vaim_slice_smoke_tb" > "$build/run.log" 2>&1 || true
if grep -q "^SMOKE PASS" "$build/run.log" && ! grep -q "ERROR" "$build/run.log"; then
  echo "1 passed, 0 failed"
else
  grep -m3 "ERROR" "$build/run.log" || tail -3 "$build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
