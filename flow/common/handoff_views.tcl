proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

# LIBRARIES
set process [dict get {slow SS typical TT fast FF} [input HANDOFF_CORNER]]
set lib_dir [input FLOW_HOME]/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach threshold {LVT RVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_${release}.lib*] 0]
  }
}
foreach library [input HANDOFF_LIBS] {
  read_liberty $library
}

# LAYOUT
read_db [input HANDOFF_ODB]
read_spef [input HANDOFF_SPEF]

# CONSTRAINTS
# The resolved constraints of the layout's own mode, with scan_en free, so
# that the model holds the functional and the shift arcs. The clock ports'
# driving cells are left out, since the model would count them into every
# arc.
set source [open [input HANDOFF_SDC]]
set lines [split [read $source] "\n"]
close $source
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
    lappend clock_ports $port
  }
}
set constraints [file rootname [input HANDOFF_SDC]]_[input HANDOFF_CORNER].sdc
set kept [open $constraints w]
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    continue
  }
  puts $kept $line
}
close $kept
read_sdc $constraints

# TIMING MODEL
# The model holds the tree's latency, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail [input HANDOFF_LIB]]] [input HANDOFF_LIB]

# ABSTRACT
# Shapes are kept only within 2 um of the edges and the rest of each layer
# in use is closed. Every layer fills the box, less M8 and M9, which are
# blocked over the notch alone, so that the chip's grid can reach the M7
# supply pins. Blocking whole layers instead, as the partitions' abstracts
# do, would close M8 and M9 over the whole slice because of the notch.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -edge_detail 2 [input HANDOFF_LEF]

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set outline [open [input HANDOFF_OUTLINE] w]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    puts $outline [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $outline
}
