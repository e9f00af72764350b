#!/usr/bin/env bash
# Builds and runs the probe tile unit testbench for several queue depths and seeds.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tile_unit}
depths=${DEPTHS:-"8 4 5 16"}
seeds=${SEEDS:-"1 2"}

sources=(
  "$root/rtl/aim_pkg.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/macros/fakeram_256x64.sv"
  "$root/macros/fakeregfile_128x64.sv"
  "$root/rtl/common/aim_clock_gate.sv"
  "$root/rtl/common/aim_ram_256x64.sv"
  "$root/rtl/common/aim_regfile_128x64.sv"
  "$root/rtl/tile/aim_dispatch_queue.sv"
  "$root/rtl/tile/aim_hash_partial.sv"
  "$root/rtl/tile/aim_seen_set.sv"
  "$root/rtl/tile/aim_probe_pipe.sv"
  "$root/rtl/tile/aim_build_engine.sv"
  "$root/rtl/tile/probe_tile.sv"
  "$root/tests/unit/probe_tile_tb.sv"
)

passed=0
failed=0
for depth in $depths; do
  work="$build/depth$depth"
  mkdir -p "$work"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module probe_tile_tb -GQUEUE_DEPTH="$depth" \
    --Mdir "$work" -o probe_tile_tb "${sources[@]}" > "$work/build.log" 2>&1 \
    || { echo "build failed for depth $depth, see $work/build.log"; exit 1; }
  for seed in $seeds; do
    log="$work/run_seed$seed.log"
    "$work/probe_tile_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
    if grep -q "probe_tile_tb: 1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
      echo "depth $depth seed $seed: pass ($(grep -m1 'elements checked' "$log"))"
    else
      failed=$((failed + 1))
      echo "depth $depth seed $seed: FAIL, see $log"
      grep -m10 -E "ERROR|Assertion|%Error" "$log" || true
    fi
  done
done

# Four-state run, in which the memories start unknown. The simulator's
# command comes from FOUR_STATE_SIM, and takes a file list after -f and the
# top after --top. Without it the run counts as failed.
work="$build/four_state"
mkdir -p "$work"
printf '%s\n' "${sources[@]}" > "$work/files.f"
log="$work/run.log"
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  failed=$((failed + 1))
  echo "four-state: FAIL, FOUR_STATE_SIM is not set"
elif $FOUR_STATE_SIM -f "$work/files.f" --top probe_tile_tb > "$log" 2>&1 \
     && grep -q "probe_tile_tb: 1 passed, 0 failed" "$log"; then
  passed=$((passed + 1))
  echo "four-state: pass ($(grep -m1 'elements checked' "$log"))"
else
  failed=$((failed + 1))
  echo "four-state: FAIL, see $log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
