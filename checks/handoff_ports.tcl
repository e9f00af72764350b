# INPUTS
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF PORTS ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "HANDOFF PORTS ERROR $path is missing"
    exit 2
  }
  return $path
}

set corner [input HANDOFF_CORNER]
set process [dict get {slow SS typical TT fast FF} $corner]
set netlist [readable [input HANDOFF_NETLIST]]
set spef [readable [input HANDOFF_SPEF]]
set table [input HANDOFF_TABLE]

# LIBRARIES
set lib_dir [input FLOW_HOME]/platforms/asap7/lib/NLDM
set seq_dir [input HANDOFF_SEQ_DIR]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach threshold {LVT RVT SLVT} {
    set directory [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${threshold}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "HANDOFF PORTS ERROR expected one $group $threshold $process library, found [llength $found]"
      exit 2
    }
    read_liberty [lindex $found 0]
  }
}
foreach library [input HANDOFF_LIBS] {
  read_liberty [readable $library]
}

# LAYOUT
read_verilog $netlist
if {![link_design aim_slice]} {
  puts "HANDOFF PORTS ERROR the netlist does not link"
  exit 2
}
read_spef $spef

# CONSTRAINTS
# The derates of sign-off's constraints, which the models were written with
source [file join [file dirname [info script]] handoff_groups.tcl]
constrain_ports $port_groups
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SLACKS
if {[catch {port_slacks $port_groups} rows]} {
  puts "HANDOFF PORTS ERROR $rows"
  exit 2
}
set output [open $table w]
foreach row $rows {
  puts "PORTS $corner [join $row { }]"
  puts $output [join $row "\t"]
}
close $output
puts "HANDOFF PORTS DONE $corner [llength $rows] rows"
