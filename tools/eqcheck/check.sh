#!/usr/bin/env bash
set -euo pipefail

# The reference is the RTL, guided by the synthesis stages, or an earlier
# netlist of the same level that was itself proved against the RTL.
level=$1
netlist=$2
work=$3
reference=$4
shift 4
sources=("$@")
tools=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBRARIES
libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for macro in fakeram_256x64 fakeregfile_128x64 fakeram7_64x256; do
  libs+=("$lib_dir/$macro.lib")
done

# LEVEL
# Two clocks leave the control rule nothing sound to check, so the top runs without it.
case $level in
  aim_slice)
    clocks="['core_clk', 'reg_clk']"
    boxes=(--blackbox probe_tile --blackbox compactor)
    control="control_rule: off"
    ;;
  *)
    clocks="['core_clk']"
    boxes=()
    control=""
    ;;
esac

# INPUTS
# The checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with everything one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
tclsh "$tools/strip_netlist.tcl" "$netlist" "$work/in/net.v" "$level" scan_out
golden=in/ref.v
reading="coarse_cells: true"
hints=""
if [[ -d $reference ]]; then
  cp -r "$reference" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  tclsh "$tools/strip_netlist.tcl" "$reference" "$work/in/golden.v" "$level" scan_out
  golden=in/golden.v
  reading=""
fi

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Where the RTL holds an unknown value, the netlist may take either one.
golden_x=free
if [[ $golden == in/ref.v ]] && grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['$golden', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
$reading
clock: $clocks
constants: {scan_en: 0}
$control
$hints
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -3 eqcheck.log
exit "${status:-0}"
