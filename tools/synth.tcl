lassign $argv level out_dir
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# STANDARD CELLS
# SEQ comes first because it sets the units (ps, fF). Every threshold is read,
# and the share of SLVT is held by the leakage price below.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# MEMORIES
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# PARTITION VIEWS
# The top takes its partitions as black boxes until their timing views exist.
set partitions {probe_tile compactor}
set partition_libs {}
if {$level eq "aim_slice" && [info exists ::env(PARTITION_LIBS)]} {
  set partition_libs $::env(PARTITION_LIBS)
}
foreach view $partition_libs {
  read_liberty $view
}

# LAYERS
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# BARRED CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQN
# becomes SDFH. The thin xp cells stay out as in the layout flow, and clock
# gates come only from the wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# REGISTERS
# Registers keep their names and are neither joined nor dropped for being
# constant from reset, so that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes {}
if {$level eq "aim_slice"} {
  foreach partition $partitions {
    if {![llength $partition_libs]} {
      lappend blackboxes -blackbox $partition
    }
  }
}
read_rtl -top $level {*}$blackboxes {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results

# REPORTS
write_netlist $out_dir/synth.v

# Cells by threshold
set thresholds [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    *_ASAP7_75t_SL { dict incr thresholds SLVT }
    *_ASAP7_75t_L { dict incr thresholds LVT }
    *_ASAP7_75t_R { dict incr thresholds RVT }
    default { dict incr thresholds other }
  }
}
puts "THRESHOLDS"
dict for {name count} $thresholds {
  puts [format "%-6s %7d" $name $count]
}
puts "CELL USAGE"
report_cell_usage
report_design_area
puts "TIMING"
report_wns
report_tns
report_checks -path_count 20 -format end
report_checks -path_count 3
