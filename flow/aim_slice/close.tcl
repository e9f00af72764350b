source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# REPAIRED DATABASE
read_db $::env(CLOSE_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted as in the repair, written and read back so that both corners
# are annotated. The threshold swap changes no wire, and the partition
# inputs are extracted again after their route.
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
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REGISTERS AT THE ENDS OF THE LATE PATHS
# The repair's threshold swap changes only the cells that drive a path, so
# the registers at the ends of the last late paths keep the LVT or RVT cell
# that synthesis gave them (aim_slice route 20: 6 ends at sign-off, worst
# -2.6 ps, on paths of about 42 SLVT cells). Each register at either end of
# a path with less than CLOSE_SETUP_MARGIN ps of setup slack, scan_en held
# low, takes its SLVT twin, which has the same outline and pins. One whose
# pins then have less than CLOSE_HOLD_MARGIN ps of hold slack, and less
# than before, returns to its old cell.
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

# PARTITION INPUTS
# Sign-off times the top against the partitions' views, and flat timing
# across the hierarchy read the compactor's view of its result ready 7.6 ps
# optimistic (route 20 close: +2.0 ps at the partition's pin, -5.6 ps flat
# at the lane gates behind it). Each buffer on a path into a partition's
# input with less than CLOSE_PARTITION_MARGIN ps of setup slack takes the
# drive of its own threshold that gives the path the most slack. The
# resized buffers alone are legalized, and their nets are routed again.
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc end_slack { pin } {
  return [get_property $pin slack_max]
}

set_case_analysis 0 [get_ports scan_en]
set partition_ends {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(CLOSE_PARTITION_MARGIN) \
                -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if { [get_property $end is_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
  if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
    lappend partition_ends [list $end $path]
  }
}

set sized {}
foreach entry $partition_ends {
  lassign $entry end path
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst eq "NULL" || [$inst isDoNotTouch] } {
      continue
    }
    if { [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt] } {
      lappend cells [list $inst $size $vt]
    }
  }
  foreach cell [lreverse $cells] {
    lassign $cell inst size vt
    set name [$inst getName]
    set best_master [[$inst getMaster] getName]
    set best_slack [end_slack $end]
    foreach larger [lrange $ladder [expr { [lsearch $ladder $size] + 1 }] end] {
      set master ${larger}_ASAP7_75t_$vt
      if { [[ord::get_db] findMaster $master] eq "NULL" } {
        continue
      }
      replace_cell [sta_cell $name] $master
      if { [end_slack $end] > $best_slack } {
        set best_slack [end_slack $end]
        set best_master $master
      }
    }
    replace_cell [sta_cell $name] $best_master
    if { $best_master ne [dict get $masters_before $name] } {
      dict set sized $name $best_master
    }
  }
  puts [format "Partition input %s: %.1f ps after sizing." [get_full_name $end] [end_slack $end]]
}
unset_case_analysis [get_ports scan_en]

# Legalized with every other cell locked, then routed again
set touched {}
if { [dict size $sized] > 0 } {
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  dict for {name master} $sized {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $statuses $name] } {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  dict for {name master} $sized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(CLOSE_OUT)/close_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(CLOSE_EXTRACT_ARGS)
  write_spef $::env(CLOSE_OUT)/close_sized.spef
  read_spef $::env(CLOSE_OUT)/close_sized.spef
}
utl::info FLW 172 [format "%d buffers on %d paths into partitions resized, %d nets routed again." \
  [dict size $sized] [llength $partition_ends] [dict size $touched]]
report_function "After the partition inputs"

# CHANGED CELLS
set names [open $::env(CLOSE_OUT)/close_cells.txt w]
dict for {name entry} $swapped {
  if { $name ni $returned } {
    puts $names "$name [lindex $entry 0] [[[$block findInst $name] getMaster] getName]"
  }
}
dict for {name master} $sized {
  puts $names "$name [dict get $masters_before $name] $master"
}
close $names

write_db $::env(CLOSE_OUT)/5_route.odb
write_sdc $::env(CLOSE_OUT)/5_route.sdc
