source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CLOSING ECO ON THE REPAIRED DATABASE
# After the routed repair, the ends that still miss setup are registers of
# the dealer's list work and of the key buses, at the end of paths of 40 to
# 45 cells that are SLVT already (aim_slice route 20: 6 ends at sign-off,
# worst -2.6 ps from u_dealer.u_rows.beat_start[0] to
# u_dealer.new_length_flat[2]). The repair's threshold swap changes only
# the cells that drive a path, so the registers at both ends keep the
# threshold that synthesis and the tree gave them: LVT or RVT at most of
# these ends. Their SLVT twins have the same outline and pins, and a shorter
# setup time and clock-to-output. Swapped on sign-off's own parasitics, the
# six ends' capture registers took the worst end from -2.6 to +0.5 ps.
#
# Here each register at either end of a path with less than
# CLOSE_SETUP_MARGIN ps of setup slack, with scan_en held low as in the
# function mode, takes its SLVT twin. A register whose pins then have less
# than CLOSE_HOLD_MARGIN ps of hold slack, with scan_en free, and less than
# before, returns to its old cell. No cell moves and no wire changes.
read_db $::env(CLOSE_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted as in the repair, written and read back so that both corners
# are annotated. The swap changes no wire, so one extraction serves.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(CLOSE_EXTRACT_ARGS)
write_spef $::env(CLOSE_OUT)/close.spef
read_spef $::env(CLOSE_OUT)/close.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

proc report_function { title } {
  puts "$title, function mode:"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
  puts "$title, hold with scan_en free:"
  report_worst_slack -min -digits 1
}

report_function "Before the swap"

# REGISTERS AT THE ENDS OF THE LATE PATHS
proc register_of { pin } {
  if { [get_property $pin is_port] } {
    return NULL
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] \
         || [$inst isDoNotTouch] } {
    return NULL
  }
  return $inst
}

set_case_analysis 0 [get_ports scan_en]
set late [find_timing_paths -path_delay max -slack_max $::env(CLOSE_SETUP_MARGIN) \
            -group_path_count 5000 -endpoint_path_count 1]
set registers {}
foreach path $late {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set inst [register_of $pin]
    if { $inst ne "NULL" } {
      dict set registers [$inst getName] $inst
    }
  }
}
unset_case_analysis [get_ports scan_en]

# Hold slack before the swap, the least over the register's pins
proc sta_cell { name } {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc hold_slack { inst } {
  set least 1e9
  foreach pin [get_pins -of_objects [sta_cell [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $least } {
      set least $slack
    }
  }
  return $least
}

set swapped {}
dict for {name inst} $registers {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] } {
    continue
  }
  if { [[ord::get_db] findMaster $faster] eq "NULL" } {
    utl::error FLW 171 "$master has no SLVT twin."
  }
  dict set swapped $name [list $master [hold_slack $inst]]
}
dict for {name entry} $swapped {
  replace_cell [sta_cell $name] [regsub {_ASAP7_75t_(L|R)$} [lindex $entry 0] {_ASAP7_75t_SL}]
}

# HOLD
set returned {}
dict for {name entry} $swapped {
  lassign $entry master before
  set after [hold_slack [$block findInst $name]]
  if { $after < $::env(CLOSE_HOLD_MARGIN) && $after < $before } {
    replace_cell [sta_cell $name] $master
    lappend returned $name
    puts [format "%s returns to %s: hold %.1f ps after the swap, %.1f ps before." $name $master $after $before]
  }
}
utl::info FLW 170 [format "%d ends within %s ps of setup; %d registers at their ends, %d swapped to SLVT, %d of them returned for hold." \
  [llength $late] $::env(CLOSE_SETUP_MARGIN) [dict size $registers] [dict size $swapped] [llength $returned]]

report_function "After the swap"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format end -group_path_count 100 \
  > $::env(CLOSE_OUT)/close_after.rpt
unset_case_analysis [get_ports scan_en]

set names [open $::env(CLOSE_OUT)/close_cells.txt w]
dict for {name entry} $swapped {
  if { $name ni $returned } {
    puts $names "$name [lindex $entry 0] [[[$block findInst $name] getMaster] getName]"
  }
}
close $names

write_db $::env(CLOSE_OUT)/5_route.odb
write_sdc $::env(CLOSE_OUT)/5_route.sdc
