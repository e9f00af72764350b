# INPUTS
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK ARRIVAL ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "CLOCK ARRIVAL ERROR $path is missing"
    exit 2
  }
  return $path
}

set corner [input ARRIVAL_CORNER]
if {$corner ni {slow fast}} {
  puts "CLOCK ARRIVAL ERROR corner $corner is neither slow nor fast"
  exit 2
}
set process [dict get {slow SS fast FF} $corner]
set netlist [readable [input ARRIVAL_NETLIST]]
set spef [readable [input ARRIVAL_SPEF]]
set sdc_file [readable [input ARRIVAL_SDC]]
set tile_view [readable [input ARRIVAL_TILE_VIEW]]
set compactor_view [readable [input ARRIVAL_COMPACTOR_VIEW]]
set result [input ARRIVAL_OUT]

# LIBRARIES
# Standard cells of all three thresholds at the corner, then the partitions'
# timing views, in the order in which sign-off reads them.
set lib_dir [input FLOW_HOME]/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach threshold {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "CLOCK ARRIVAL ERROR expected one $group $threshold $process library, found [llength $found]"
      exit 2
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $tile_view
read_liberty $compactor_view

# DESIGN
read_verilog $netlist
if {![link_design aim_slice]} {
  puts "CLOCK ARRIVAL ERROR aim_slice does not link"
  exit 2
}
read_spef $spef

# CONSTRAINTS
# The constraints read the clock tree as built and count port delays from
# the mean arrival, as in sign-off's function mode.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ARRIVALS
# Late arrival of the rising edge, in ps, at every core_clk register of the
# top and at each partition's clock pin.
set partitions {u_tile0 u_tile1 u_tile2 u_tile3 u_compactor}
set out [open $result.tmp w]
puts $out "corner\t$process"
puts $out "netlist\t$netlist"
puts $out "spef\t$spef"

set clock_pin_of [dict create]
foreach pin [get_pins -quiet [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  set instance [get_full_name [$pin instance]]
  if {$instance in $partitions} {
    continue
  }
  dict set clock_pin_of $instance $pin
  puts $out "register\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}

foreach partition $partitions {
  set pin [get_pins -quiet $partition/core_clk]
  if {[llength $pin] != 1} {
    puts "CLOCK ARRIVAL ERROR $partition/core_clk is missing"
    exit 2
  }
  puts $out "partition\t$partition\t[get_property $pin arrival_max_rise]"
}

# BOUNDARY
# The far end of every path through a partition's ports: a top register's
# clock pin, another partition's pin, or a top-level port. A tied input is
# its own startpoint, so the partition itself is left out.
proc far_name {pin clock_pin_of partitions} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "port\t$name"
  }
  set instance [get_full_name [$pin instance]]
  if {$instance in $partitions} {
    return "partition\t$instance"
  }
  if {[dict exists $clock_pin_of $instance]} {
    return "register\t[get_full_name [dict get $clock_pin_of $instance]]"
  }
  return "other\t$name"
}

foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set far {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    lappend far "in\t[far_name $pin $clock_pin_of $partitions]"
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    lappend far "out\t[far_name $pin $clock_pin_of $partitions]"
  }
  foreach line [lsort -unique $far] {
    if {$line in [list "in\tpartition\t$partition" "out\tpartition\t$partition"]} {
      continue
    }
    puts $out "boundary\t$partition\t$line"
  }
}

puts $out "end"
close $out
file rename -force $result.tmp $result
