source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted before the constraints are read, because the port budgets take
# their reference register from the clock arrivals at that moment, and
# without wires they pick another register than sign-off does. The
# extraction is written and read back, so that both corners are annotated.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

proc extract { spef } {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  read_spef $spef
}

extract $::env(ECO_OUT)/eco_before.spef

# CONSTRAINTS
# Read in the flow's mode, with scan_en free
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

report_function "Before the ECO"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format end -group_path_count 100 \
  > $::env(ECO_OUT)/eco_before.rpt
unset_case_analysis [get_ports scan_en]

# CELLS BEFORE THE REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# VALUE REGISTER LANE GATES
# The lane gates of the value register stand high in the tree, about 170 ps
# ahead of the registers, so their enable from out_val_tready has the least
# time of any path. Their RVT cells need about 57 ps of setup at the slow
# corner, and the SLVT ones 34 ps. Repair may not choose clock gates, so the
# swap is made here.
set swapped 0
foreach inst [$block getInsts] {
  if { [regexp {^u_values\.g_out} [$inst getName]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    replace_cell [$inst getName] ICGx1_ASAP7_75t_SL
    incr swapped
  }
}
if { $swapped == 0 } {
  utl::error FLW 504 "No RVT lane gate of the value register was found."
}
utl::info FLW 504 "$swapped lane gates of the value register swapped to SLVT."

# VALUE REGISTER LANE GATE CLOCKS
# Each lane gate takes its clock from a leaf high in the tree, about 180 ps
# ahead of the port budgets' reference register, while its enable comes
# from out_val_tready through the port's buffer and one gate. On the
# row-credit netlist that left the enable 5.8 ps short of the gate's setup
# at sign-off (compactor sign-off 4), and the ECO's three rounds could not
# size it closed. The value register's lanes, which each gate clocks, stood
# 8 to 20 ps ahead of that reference, and their outputs met their budgets
# by 48.8 ps or more. A delay buffer ahead of each gate's clock pin moves
# the gate and its lane that much later: the enable gains its delay, and
# the lanes' output paths give it up from their margin. Hold into the lanes
# is repaired with the rest.
set delayed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_values\.g_out\\\[(\d+)\\\]\.u_gate\.u_icg$} $name -> lane] } {
    set pin [get_pins -quiet "$name/CLK"]
    if { [llength $pin] != 1 } {
      utl::error FLW 505 "The clock pin of lane gate $name was not found."
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell $::env(ECO_LANE_CLOCK_CELL) -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name lane_clock_delay_$lane -net_name lane_clock_$lane
    incr delayed
  }
}
if { $delayed == 0 } {
  utl::error FLW 505 "No lane gate of the value register was found for its clock delay."
}
utl::info FLW 505 "$delayed lane gates of the value register clocked through $::env(ECO_LANE_CLOCK_CELL)."

# REPAIR ROUNDS
# Cells are sized and buffered where they stand, with cell moves skipped so
# that the clock tree and every cell that keeps its size stay as routed.
# Setup is repaired with scan_en held low as in the function mode, since
# the shift mode runs at a tenth of the rate, and hold with scan_en free,
# which covers both modes. Each round is legalized, routed and extracted
# before its slack is read, and rounds go on while setup misses.
set margin $::env(ECO_SETUP_MARGIN)

proc vt_family { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} family
  return $family
}

proc function_slack {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

remove_fillers
set rounds_limit $::env(ECO_ROUNDS)
set round 0
set round_masters $masters
while { 1 } {
  incr round
  global_route -start_incremental

  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $margin -skip_cell_moves
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $round_masters $name] || [dict get $round_masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }

  # Only the new and resized cells may move. A cell that only changed its
  # threshold voltage has the same pins in the same place, so it stays
  # locked and keeps its wires.
  set resized {}
  foreach inst $changed {
    set name [$inst getName]
    if { ![dict exists $round_masters $name] ||
         [vt_family [dict get $round_masters $name]] ne [vt_family [[$inst getMaster] getName]] } {
      lappend resized $inst
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $statuses $name] } {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose

  set touched {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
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
  detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract $::env(ECO_OUT)/eco_round.spef

  set slack [function_slack]
  utl::info FLW 501 [format "Round %d: %d cells new or resized, %d nets routed again, setup %.1f ps." \
    $round [llength $changed] [dict size $touched] $slack]
  if { $slack >= 0 || $round >= $rounds_limit } {
    break
  }
  set round_masters {}
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
extract $::env(ECO_OUT)/eco_after.spef
report_function "After the ECO"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format end -group_path_count 100 \
  > $::env(ECO_OUT)/eco_after.rpt
unset_case_analysis [get_ports scan_en]

set names [open $::env(ECO_OUT)/eco_cells.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $masters $name] } {
    puts $names "$name new $master"
    incr count
  } elseif { [dict get $masters $name] ne $master } {
    puts $names "$name [dict get $masters $name] $master"
    incr count
  }
}
close $names
utl::info FLW 502 "$count cells new or resized in all."

write_db $::env(ECO_OUT)/5_route.odb
write_sdc $::env(ECO_OUT)/5_route.sdc
