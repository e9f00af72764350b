# SETUP REPAIR AFTER LEGALIZATION
# Legalization moves the registers and buffers of the long wires in the
# crowded strip below the notch, and cost up to 170 ps against the repair
# before it. A second repair and legalization win most of it back. The
# stage's session has no cell list of its own, and without one the repair
# strung the long wires with hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set block [ord::get_db_block]
set faults {}

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_setup_paths.rpt

# Sign-off holds scan_en low in function, so slack is also reported that way.
set_case_analysis 0 [get_ports scan_en]
puts "Function, scan_en low:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_function_paths.rpt
unset_case_analysis [get_ports scan_en]

# TIMING CONSTRAINTS
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set setup_text [string trim [read $report]]
close $report
if { $setup_text ne "" } {
  lappend faults "constraints leave endpoints or registers untimed (see $setup_report)"
}

# PARTITIONS
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  incr partitions
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend faults "[$inst getName] is oriented [$inst getOrient]"
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  lappend faults "$unconnected supply pins are not on a supply net"
}
foreach supply {VDD VSS} {
  if { [catch { check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/grid_$supply.rpt } message] } {
    lappend faults "grid of $supply: $message"
  }
}

# PLACEMENT
if { [catch { check_placement -verbose } message] } {
  lappend faults "placement: $message"
}

# A failed check keeps its database, so that the faults can be looked at.
if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "Placement check: $fault"
  }
  write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  utl::error FLW 401 "[llength $faults] placement checks failed."
}
utl::info FLW 402 "Placement checks passed: $partitions partitions, constraints, supplies."
