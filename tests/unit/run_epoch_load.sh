#!/usr/bin/env bash
# Builds the epoch-load testbench with Verilator and runs it for each seed.
# Usage: tests/unit/run_epoch_load.sh [seed ...]   (default: seeds 1 and 2)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/aim_epoch_load}
mkdir -p "$build"

seeds=(1 2)
if [ $# -gt 0 ]; then
  seeds=("$@")
fi

sources=("$root/rtl/aim_pkg.sv")
for dir in rtl/common rtl/tile rtl/compactor rtl/top macros; do
  sources+=("$root"/$dir/*.sv)
done
sources+=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/aim_epoch_load_tb.sv")

rm -rf "$build/obj"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module aim_epoch_load_tb -Mdir "$build/obj" \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL aim_epoch_load_tb (build failed)"
  exit 1
fi

# Assertion errors are counted and reported, not left to stop the run, so
# that the result rows of every run are still checked.
failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  "$build/obj/Vaim_epoch_load_tb" "+seed=$seed" +verilator+error+limit+1000000 > "$log" 2>&1 || true
  grep -E "^EPOCH_INIT|^checked" "$log" | sed "s/^/seed $seed: /" || true
  assertions=$(grep -c "Assertion failed" "$log" || true)
  if [ "$assertions" -gt 0 ]; then
    echo "seed $seed: $assertions assertion errors, first:"
    grep -m1 "Assertion failed" "$log"
    grep "Assertion failed" "$log" | sed 's/.*Assertion failed in [^:]*: *//' | sort | uniq -c
  fi
  if grep -q "^EPOCH LOAD PASS" "$log" && [ "$assertions" -eq 0 ] && ! grep -q "ERROR\|%Error" "$log"; then
    echo "PASS  seed $seed"
  else
    grep -m5 "^ERROR" "$log" || tail -3 "$log"
    echo "FAIL  seed $seed"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "PASS aim_epoch_load_tb"
else
  echo "FAIL aim_epoch_load_tb ($failed of ${#seeds[@]} seeds failed)"
  exit 1
fi
