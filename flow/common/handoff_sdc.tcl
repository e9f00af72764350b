proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [input HANDOFF_LEVEL]

# MODE
# func and shift are sign-off's modes. The layout's own mode, flow, leaves
# scan_en free and serves the timing models.
set mode [input HANDOFF_MODE]
if {$mode ni {func shift flow}} {
  puts "Error: mode $mode is none of func, shift and flow"
  exit 1
}
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}

# LIBRARIES
# The slow corner, as sign-off's first session. The sequential views are
# the copies whose clock gates pass the clock at a constant enable, as
# sign-off times them. The memories have a typical view only, and the
# partitions' views stand in for their layouts at the top.
set lib_dir [input FLOW_HOME]/platforms/asap7/lib/NLDM
set seq_dir [input HANDOFF_SEQ_DIR]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach threshold {LVT RVT SLVT} {
    set directory [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    read_liberty [lindex [glob $directory/asap7sc7p5t_${group}_${threshold}_SS_nldm_${release}.lib*] 0]
  }
}
foreach library [input HANDOFF_LIBS] {
  read_liberty $library
}

# LAYOUT
read_verilog [input HANDOFF_NETLIST]
link_design $level
read_spef [input HANDOFF_SPEF]

# CONSTRAINTS
# The port budgets count from the clock tree's mean arrival, which the
# installation's helper finds. Written out, each budget names its reference
# register, so the file stands alone.
set ::clock_tree_built 1
read_sdc [input HANDOFF_SDC_SOURCE]
write_sdc -no_timestamp -digits 4 [input HANDOFF_SDC]
