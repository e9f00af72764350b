set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# PORT BUFFERS
source $::env(LAYOUT_COMMON)/port_buffers.tcl
buffer_bare_ports
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_setup_paths.rpt

# The flow times scan_en at the functional period. Sign-off holds it low in
# function and times shift at 100 MHz, so slack is also reported that way.
set_case_analysis 0 [get_ports scan_en]
puts "Function, scan_en low:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_function_paths.rpt
unset_case_analysis [get_ports scan_en]

# The buffer tree of scan_en, by the widest fanout of a net in it
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
utl::info FLW 403 "Widest net in the scan_en tree drives $widest pins."

# TIMING CONSTRAINTS
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set setup_text [string trim [read $report]]
close $report
if {$setup_text ne ""} {
  lappend faults "constraints leave endpoints or registers untimed (see $setup_report)"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is oriented [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "$name_a overlaps $name_b"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins are not on a supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/grid_$supply.rpt} message]} {
    lappend faults "grid of $supply: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Placement check: $fault"
  }
  utl::error FLW 401 "[llength $faults] placement checks failed."
}
utl::info FLW 402 "Placement checks passed: [llength $macros] macros, constraints, supplies."
