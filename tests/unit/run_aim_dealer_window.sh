#!/bin/sh
# Builds and runs the dealer's window testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/dealer/window}
mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module aim_dealer_window_tb --Mdir "$build" -o aim_dealer_window_tb \
  "$root/rtl/aim_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/common/aim_clock_gate.sv" \
  "$root/rtl/top/aim_dealer_rank.sv" \
  "$root/rtl/top/aim_dealer_rows.sv" \
  "$root/rtl/top/aim_dealer_lists.sv" \
  "$root/rtl/top/aim_dealer.sv" \
  "$root/tests/unit/aim_dealer_window_tb.sv" > "$build/build.log" 2>&1 || { grep -v TIMESCALEMOD "$build/build.log" | grep Error | head -20; exit 1; }
"$build/aim_dealer_window_tb" "$@" | tee "$build/run.log"
grep -q '^PASS aim_dealer_window_tb' "$build/run.log"
