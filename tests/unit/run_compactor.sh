#!/bin/sh
# Builds the compactor unit test with Verilator and runs it over a set of workloads.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/compactor_unit}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module compactor_tb --Mdir "$build/obj" -o compactor_tb \
  --x-assign unique --x-initial unique \
  rtl/aim_pkg.sv rtl/common/aim_clock_gate.sv rtl/common/aim_ram_64x256.sv \
  macros/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  rtl/compactor/aim_survivor_stage.sv rtl/compactor/aim_rowend_queue.sv \
  rtl/compactor/aim_order_queue.sv rtl/compactor/aim_offset_packer.sv \
  rtl/compactor/aim_value_packer.sv rtl/compactor/compactor.sv \
  tests/unit/compactor_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
run() {
  name=$1
  shift
  if "$build/obj/compactor_tb" +verilator+rand+reset+2 "$@" > "$build/$name.log" 2>&1 &&
     grep -q '^PASS' "$build/$name.log"; then
    echo "pass  $name  $(grep '^measured' "$build/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL  $name  (see $build/$name.log)"
    status=1
  fi
}

run basic        +seed=1
run backpressure +seed=2 +ready_percent=40
run all_hits     +seed=3 +hit_percent=100 +empty_percent=0
run empty_rows   +seed=4 +hit_percent=100 +empty_percent=50 +max_elements=1 +max_rows=300 +queries=10
run long_rows    +seed=5 +max_elements=200 +max_rows=12 +queries=12 +ready_percent=70
run small        +seed=6 +max_rows=2 +queries=200 +max_elements=3
run gaps         +seed=7 +issue_percent=50 +ready_percent=80 +max_delay=40
run stalled      +seed=8 +ready_percent=5 +queries=10
run half_hits    +seed=9 +hit_percent=50 +empty_percent=0 +queries=60
run dealt_half   +seed=10 +dealer=1 +hit_percent=50 +empty_percent=0 +queries=20 +max_rows=400
run dealt_full   +seed=11 +dealer=1 +hit_percent=100 +empty_percent=0 +queries=20 +max_rows=400
run dealt_empty  +seed=12 +dealer=1 +hit_percent=100 +empty_percent=50 +max_elements=1 +queries=10 +max_rows=2000
run dealt_stall  +seed=13 +dealer=1 +hit_percent=80 +ready_percent=60 +queries=20 +max_rows=200
run toggled      +seed=14 +dealer=1 +hit_percent=100 +empty_percent=0 +ready_toggle=1 +queries=20 +max_rows=200
run alternate    +seed=15 +dealer=1 +alternate=1 +hit_percent=80 +queries=2 +max_rows=4000 +min_rate_milli=7920
run alternate_full +seed=16 +dealer=1 +alternate=1 +hit_percent=100 +queries=2 +max_rows=4000 +min_rate_milli=7920
# One workload in four states, so that unknown values reach the checks. The
# four-state simulator's command comes from FOUR_STATE_SIM, and takes a file
# list after -f and the top after --top.
printf "%s\n" rtl/aim_pkg.sv rtl/common/aim_clock_gate.sv rtl/common/aim_ram_64x256.sv \
  macros/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  rtl/compactor/aim_survivor_stage.sv rtl/compactor/aim_rowend_queue.sv \
  rtl/compactor/aim_order_queue.sv rtl/compactor/aim_offset_packer.sv \
  rtl/compactor/aim_value_packer.sv rtl/compactor/compactor.sv \
  tests/unit/compactor_tb.sv > "$build/four_state.f"
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "FAIL  four_state  (FOUR_STATE_SIM is not set)"
  status=1
elif $FOUR_STATE_SIM -f "$build/four_state.f" --top compactor_tb +seed=21 +dealer=1 \
     > "$build/four_state.log" 2>&1 && grep -q '^PASS' "$build/four_state.log"; then
  echo "pass  four_state  $(grep '^measured' "$build/four_state.log" | tr '\n' ' ')"
else
  echo "FAIL  four_state  (see $build/four_state.log)"
  status=1
fi
exit $status
