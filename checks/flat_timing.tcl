# INPUTS
proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT TIMING ERROR $name is not set"
    exit 2
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    puts "FLAT TIMING ERROR $path is missing"
    exit 2
  }
  return $path
}

set corner [input FLAT_CORNER]
set mode [input SIGNOFF_MODE]
set platform [input FLAT_PLATFORM [input FLOW_HOME]/platforms/asap7]
set seq_dir [input FLAT_SEQ_DIR]
set sdc_file [readable [input FLAT_SDC constraints/aim_slice.sdc]]
set top_netlist [readable [input FLAT_TOP_NETLIST]]
set tile_netlist [readable [input FLAT_TILE_NETLIST]]
set tile_spef [readable [input FLAT_TILE_SPEF]]
set compactor_netlist [readable [input FLAT_COMPACTOR_NETLIST]]
set compactor_spef [readable [input FLAT_COMPACTOR_SPEF]]
set top_spef [input FLAT_TOP_SPEF none]
if {$top_spef ne "none"} {
  readable $top_spef
}
set clock_tree [input FLAT_TOP_CLOCK_TREE 1]
if {$corner ni {slow fast}} {
  puts "FLAT TIMING ERROR corner $corner is neither slow nor fast"
  exit 2
}
if {$mode ni {func shift}} {
  puts "FLAT TIMING ERROR mode $mode is neither func nor shift"
  exit 2
}
puts "flat timing of aim_slice, mode $mode, corner $corner"

# LIBRARIES
# Slow is the kit's SS view and fast its FF view, in all three thresholds,
# with the releases that the layout flow reads. The SEQ views are the
# copies in FLAT_SEQ_DIR, whose clock gates pass the clock whatever their
# enable, as sign-off reads them. The memories have one typical view,
# which serves both corners.
set lib_dir $platform/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  set dir [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
  foreach threshold {LVT RVT SLVT} {
    set found [glob -nocomplain $dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "FLAT TIMING ERROR expected one $group $threshold $process library, found [llength $found]"
      exit 2
    }
    read_liberty [lindex $found 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty [readable $lib_dir/$memory.lib]
}

# NETLISTS
# The partitions are linked as modules from their own routed netlists, so
# no timing view stands between the levels.
read_verilog $tile_netlist
read_verilog $compactor_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes aim_slice]} {
  puts "FLAT TIMING ERROR a cell of the netlists is in no library"
  exit 2
}

# PARASITICS
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  read_spef -path $tile $tile_spef
}
read_spef -path u_compactor $compactor_spef
if {$top_spef ne "none"} {
  read_spef $top_spef
}

# CONSTRAINTS
# Once the top has its tree, port budgets count from the mean clock arrival,
# as at sign-off.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# The memories inside the partitions have a typical view only. They take
# twice the derate, as in the partitions' own constraints, which the top's
# constraints cannot name.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# CLOCKS
# Without the top's tree the clocks stay ideal, which takes that tree as
# balanced to the partitions' own. Propagated from the port, one unbuffered
# net would drive every register of the top.
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: the top has no clock tree, so every clock is ideal and these figures are an estimate"
}
if {$top_spef eq "none"} {
  puts "note: the top's wires are unextracted, so these figures are an estimate"
}

# ANALYSIS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# A driver may lack parasitics, in whole or in part, only where nothing
# loads its net, such as an unused carry output. Once the top's SPEF is
# read, any other one would be timed without some of its wire. OpenSTA 3.1
# leaves the nets that cross a partition's edge in part, and stops here.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_nets {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    puts $line
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
    # An output pin on no net at all has no wire to annotate.
    if {[llength $net] == 0 && [get_property $driver direction] eq "output"} {
      continue
    }
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1} {
    puts "FLAT TIMING ERROR the annotation report names $name, whose net was not found"
    exit 2
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -filter "direction == output" [get_full_name $net]]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend bare_nets [get_full_name $net]
  }
}
puts "[llength $bare_nets] loaded nets lack parasitics"
if {$top_spef ne "none" && [llength $bare_nets] > 0} {
  puts "FLAT TIMING ERROR [llength $bare_nets] loaded nets lack parasitics, first [lrange $bare_nets 0 4]"
  exit 2
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure]} {
    puts "FLAT TIMING ERROR no slack was found"
    exit 2
  }
}
puts [format "FIGURE %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# WORST PATHS
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
    set start [[[$path_end path] start_path] pin]
    lappend worst [list [expr {[$path_end slack] * 1e12}] [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
    puts [format "WORST %s %.1f %s -> %s" $check {*}$path]
  }
}

# VERDICT
# A run on unextracted top wires or ideal clocks never passes.
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
if {!$clock_tree || $top_spef eq "none"} {
  puts "FLAT TIMING ESTIMATE $mode $corner"
  exit 3
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
