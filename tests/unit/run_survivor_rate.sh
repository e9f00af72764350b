#!/usr/bin/env bash
# Builds the survivor-rate testbench with Verilator and runs it.
# Usage: tests/unit/run_survivor_rate.sh [seed]   (default: seed 1)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aim_survivor_rate}
seed=${1:-1}
mkdir -p "$build"

sources=("$root/rtl/aim_pkg.sv")
for dir in rtl/common rtl/tile rtl/compactor rtl/top macros; do
  sources+=("$root"/$dir/*.sv)
done
sources+=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/aim_survivor_rate_tb.sv")

rm -rf "$build/obj"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module aim_survivor_rate_tb -Mdir "$build/obj" \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL aim_survivor_rate_tb (build failed)"
  exit 1
fi

log="$build/seed_$seed.log"
"$build/obj/Vaim_survivor_rate_tb" "+seed=$seed" +verilator+error+limit+1000 > "$log" 2>&1 || true
grep -E "^load attempt|^rows of|^checked|^RATE" "$log" || true
if grep -q "^SURVIVOR RATE PASS" "$log" && ! grep -q "ERROR\|%Error\|Assertion failed" "$log"; then
  echo "PASS aim_survivor_rate_tb (seed $seed)"
else
  grep -m5 "ERROR\|%Error" "$log" || tail -3 "$log"
  echo "FAIL aim_survivor_rate_tb (seed $seed)"
  exit 1
fi
