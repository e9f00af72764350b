# INPUTS
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF MODEL ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "HANDOFF MODEL ERROR $path is missing"
    exit 2
  }
  return $path
}

set corner [input HANDOFF_CORNER]
set lef [readable [input HANDOFF_LEF]]
set model [readable [input HANDOFF_LIB]]
set wrapper [readable [input HANDOFF_WRAPPER]]
set outline_file [readable [input HANDOFF_OUTLINE]]
set layout_table [readable [input HANDOFF_TABLE]]
set margins [dict create setup [input HANDOFF_SETUP_MARGIN_PS] hold [input HANDOFF_HOLD_MARGIN_PS]]
set faults 0

proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

# VIEWS
# The abstract and the timing model go into an empty top, with the kit's
# technology.
read_lef [readable [input FLOW_HOME]/platforms/asap7/lef/asap7_tech_1x_201209.lef]
read_lef $lef
read_liberty $model
read_verilog $wrapper
if {[catch {link_design slice_wrapper} message]} {
  puts "HANDOFF MODEL ERROR the wrapper does not link: $message"
  exit 2
}
set master [[ord::get_db] findMaster aim_slice]
set cell [sta::find_liberty_cell aim_slice]
if {$master eq "NULL" || $cell eq "NULL"} {
  puts "HANDOFF MODEL ERROR aim_slice is missing from the abstract or the model"
  exit 2
}

# SIGNAL PINS
# Every pin of the abstract has a port in the model, and every port of the
# model and of the netlist a pin in the abstract.
set signal_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_pins
    if {[$cell find_liberty_port [$term getName]] eq "NULL"} {
      fault "pin [$term getName] of the abstract is not in the model"
    }
  }
}
foreach port [get_lib_pins [get_name [get_lib_cells */aim_slice]]/*] {
  set name [get_name $port]
  if {[$master findMTerm $name] eq "NULL" && [$cell find_liberty_port "$name\[0\]"] eq "NULL"} {
    fault "port $name of the model is not in the abstract"
  }
}
set instance_pins [llength [get_pins u_slice/*]]
if {$instance_pins != $signal_pins} {
  fault "the netlist connects $instance_pins pins and the abstract has $signal_pins"
}
puts "PINS $signal_pins signal pins"

# SUPPLY PINS
# Both supplies are M7 straps, and the chip's grid meets them from M8.
foreach {supply use} {VDD POWER VSS GROUND} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL" || [$term getSigType] ne $use} {
    fault "$supply is no $use pin"
    continue
  }
  set centers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        fault "$supply has a shape on [[$box getTechLayer] getName]"
      }
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centers [lsort -integer -unique $centers]
  if {[llength $centers] < 2} {
    fault "$supply has [llength $centers] straps"
    continue
  }
  set pitch [expr {[lindex $centers 1] - [lindex $centers 0]}]
  puts [format "STRAPS %s %s M7 %d at %.2f um" $supply $use [llength $centers] [expr {$pitch / 1000.0}]]
}

# OUTLINE
# The notch is the corner of the bounding box that the die's polygon leaves
# out. It must be blocked on every routing layer, and M8 and M9 must stay
# open over the L.
set points {}
set channel [open $outline_file]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line x y
  lappend points [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}
close $channel
set xs [lmap {x y} $points {set x}]
set ys [lmap {x y} $points {set y}]
set right [tcl::mathfunc::max {*}$xs]
set top [tcl::mathfunc::max {*}$ys]
if {[$master getWidth] != $right || [$master getHeight] != $top} {
  fault "the abstract's size [$master getWidth] by [$master getHeight] is not the die's box $right by $top"
}
set notch {}
foreach {x y} $points {
  if {$x != 0 && $x != $right && $y != 0 && $y != $top} {
    set notch [list $x $y $right $top]
  }
}
if {[llength $notch] == 0} {
  puts "HANDOFF MODEL ERROR the outline has no notch"
  exit 2
}
puts [format "NOTCH %.3f %.3f to %.3f %.3f um" {*}[lmap value $notch {expr {$value / 1000.0}}]]

proc blocked {master layer x y} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer
        && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

lassign $notch notch_x notch_y
set samples 8
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set open 0
  for {set i 1} {$i < $samples} {incr i} {
    for {set j 1} {$j < $samples} {incr j} {
      set x [expr {$notch_x + ($right - $notch_x) * $i / $samples}]
      set y [expr {$notch_y + ($top - $notch_y) * $j / $samples}]
      if {![blocked $master $layer $x $y]} {
        incr open
      }
    }
  }
  if {$open > 0} {
    fault "$open of [expr {($samples - 1) ** 2}] points of the notch are open on $layer"
  }
}
foreach layer {M8 M9} {
  for {set i 1} {$i < $samples} {incr i} {
    set x [expr {$notch_x * $i / $samples}]
    set y [expr {$top * $i / $samples}]
    if {[blocked $master $layer $x $y]} {
      fault "$layer is blocked over the slice at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
      break
    }
  }
}

# PORT TIMING
# The same groups and constraints as the layout's session. The clocks are
# propagated, so that the model's clock tree delays count.
source [file join [file dirname [info script]] handoff_groups.tcl]
constrain_ports $port_groups
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[catch {port_slacks $port_groups} rows]} {
  puts "HANDOFF MODEL ERROR $rows"
  exit 2
}
set layout {}
set channel [open $layout_table]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] name check slack
  dict set layout $name,$check $slack
}
close $channel
puts [format "%-16s %-5s %9s %9s %7s" group check layout model diff]
set worst [dict create setup 0.0 hold 0.0]
foreach row $rows {
  lassign $row name check slack
  if {![dict exists $layout $name,$check]} {
    puts "HANDOFF MODEL ERROR the layout's table has no $check row for $name"
    exit 2
  }
  set difference [expr {$slack - [dict get $layout $name,$check]}]
  puts [format "%-16s %-5s %9.1f %9.1f %+7.1f" $name $check [dict get $layout $name,$check] $slack $difference]
  puts "COMPARE $corner $name $check [dict get $layout $name,$check] $slack [format %.1f $difference]"
  dict set worst $check [expr {max([dict get $worst $check], abs($difference))}]
  if {abs($difference) > [dict get $margins $check]} {
    fault "$name $check: the model's slack differs from the layout's by [format %+.1f $difference] ps"
  }
}
foreach check {setup hold} {
  puts [format "WORST %s %s %.1f ps against %s ps" $corner $check [dict get $worst $check] [dict get $margins $check]]
}

if {$faults > 0} {
  puts "HANDOFF MODEL FAIL $corner $faults faults"
  exit 1
}
puts "HANDOFF MODEL PASS $corner"
