source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
read_db $::env(REPAIR_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR SETTINGS
# Kept in the database, so the closing ECO and stepping B's repair with them
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}

# PARASITICS
# Extracted before the constraints are read, because the port budgets take
# their reference register from the clock arrivals at that moment. The
# extraction is written and read back, so that both corners are annotated.
# While the route still has shorts, the make include passes the extractor's
# option to keep its result.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

proc extract { spef } {
  extract_parasitics -ext_model_file $::rules {*}$::env(REPAIR_EXTRACT_ARGS)
  write_spef $spef
  read_spef $spef
}

extract $::env(REPAIR_OUT)/repair_before.spef

# CONSTRAINTS
# Read in the flow's mode, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
# The slew limit is the library's 320 ps. Sign-off's extraction read one
# pin 0.6 ps over it where this extraction read it under (route 16, second
# repair), so the repair holds every pin to REPAIR_SLEW_LIMIT.
set_max_transition $::env(REPAIR_SLEW_LIMIT) [current_design]

proc report_function { title } {
  puts "$title, function mode:"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
  puts "$title, hold with scan_en free:"
  report_worst_slack -min -digits 1
}

report_function "Before the repair"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format end -group_path_count 100 \
  > $::env(REPAIR_OUT)/repair_before.rpt
unset_case_analysis [get_ports scan_en]

# CELLS BEFORE THE REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP ON THE ROUTED WIRES
# The timing repairs at placement and after the tree sized the long nets'
# buffers on estimated wires, and on their global routes, which turn round
# the partitions, some of those buffers drive five times the load that was
# planned: a BUFx2 on 41 fF on the dealer's bus to the lower repeater copy
# (aim_slice routes 14 and 15, -158.8 and -128.8 ps at sign-off). With the
# route clean, each round sizes and buffers on the extracted wires with
# cell moves skipped, repairs hold, legalizes only the new and resized
# cells, routes again the nets whose pins changed and extracts the layout
# anew. Setup is repaired with scan_en held low as in
# the function mode, hold with scan_en free. Rounds go on while setup
# misses, up to REPAIR_ROUNDS.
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

proc current_masters {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# Legalizes the cells that are new or resized since before (a dict of
# masters), with every other cell locked, removes the wires of the nets on
# their pins, routes and extracts again. A cell that only changed its
# threshold voltage has the same pins in the same place, so it stays locked
# and keeps its wires. Returns the counts of changed cells and nets routed
# again. Called inside global_route -start_incremental.
proc place_and_route_changes { before tag } {
  set changed {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] } {
      lappend changed $inst
      lappend resized $inst
    } elseif { [dict get $before $name] ne $master } {
      lappend changed $inst
      if { [vt_family [dict get $before $name]] ne [vt_family $master] } {
        lappend resized $inst
      }
    }
  }
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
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
  detailed_route -output_drc $::env(REPAIR_OUT)/repair_drc_$tag.rpt -droute_end_iter 64 -verbose 1
  extract $::env(REPAIR_OUT)/repair_$tag.spef
  return [list [llength $changed] [dict size $touched]]
}

source $::env(FASTROUTE_TCL)
remove_fillers
set round 0
while { [function_slack] < 0 && $round < $::env(REPAIR_ROUNDS) } {
  incr round
  set before [current_masters]
  global_route -start_incremental
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_cell_moves
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -skip_cell_moves
  lassign [place_and_route_changes $before setup_$round] cells nets
  utl::info FLW 164 [format "Setup round %d: %d cells new or resized, %d nets routed again, setup %.1f ps." \
    $round $cells $nets [function_slack]]
}
report_function "After the setup rounds"

# LIMITS AND RESULT WIRES
# The pins still over the slow corner's slew limit of 0.32 ns are the far
# loads of nets that run round the compactor in the channels, such as the
# dealer's bus to the lower repeater copy, and the result repeaters on the
# compactor's pins. The results' repeaters are dont_touch for stepping B,
# so outputs that still miss setup are late on the repeater's wire to the
# south edge: out_val_tdata[454] drove 64 fF there, 196 ps of the path
# (route 16). A design repair of the whole top on the extracted wires of
# route 14 buffered 3,130 nets, 1,586 of them only for length, and their
# new routes left 36,092 router violations after seven passes. So first
# the wires alone change: each net with a pin over its slew or load limit,
# and each output's net that misses setup, gets a rule of the first of
# REPAIR_WIDE_FACTORS times the least width on M4 to M7, loses its wires and
# is routed again, and the layout is extracted anew. That changes no cell,
# so the dont_touch repeaters' nets may take the rule too. A net still over
# a limit takes the next width. The nets that stay over their limits after
# the last width are then buffered and sized by a design repair that every
# other net is dont_touch to, keeping REPAIR_SLEW_MARGIN percent of each
# limit in hand.
# The nets of the cells' pins over their slew or load limit. The ports are
# left out, as sign-off checks the limits of cells' pins only. The count of
# pins is left in ::over_pins.
proc over_limit_nets { report } {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set nets {}
  set ::over_pins 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> name] } {
      set pattern [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $pattern]
      if { [llength $pin] == 0 } {
        if { [llength [get_ports -quiet $pattern]] == 1 } {
          continue
        }
        utl::error FLW 169 "Pin $name of the limit report was not found."
      }
      incr ::over_pins
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

proc late_output_nets {} {
  set nets {}
  set_case_analysis 0 [get_ports scan_en]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        dict set nets [[$bterm getNet] getName] 1
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return [dict keys $nets]
}

set limit_nets [over_limit_nets $::env(REPAIR_OUT)/repair_limits_before.rpt]
set late_nets [late_output_nets]
utl::info FLW 165 [format "Before the wide rule: %d cell pins over their slew or load limit, on %d nets; %d outputs miss setup." \
  $::over_pins [llength $limit_nets] [llength $late_nets]]

set round 0
set wide_nets [lsort -unique [concat $limit_nets $late_nets]]
foreach factor $::env(REPAIR_WIDE_FACTORS) {
  if { [llength $wide_nets] == 0 } {
    break
  }
  incr round
  set rule wide_limit_$factor
  create_ndr -name $rule -width [list M4:M7 *$factor]
  global_route -start_incremental
  set names [open $::env(REPAIR_OUT)/repair_wide_nets_$round.txt w]
  foreach name $wide_nets {
    set net [$block findNet $name]
    assign_ndr -ndr $rule -net $name
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $names $name
  }
  close $names
  global_route -end_incremental
  detailed_route -output_drc $::env(REPAIR_OUT)/repair_drc_wide_$round.rpt -droute_end_iter 64 -verbose 1
  extract $::env(REPAIR_OUT)/repair_wide_$round.spef
  set limit_nets [over_limit_nets $::env(REPAIR_OUT)/repair_limits_$round.rpt]
  utl::info FLW 166 [format "Wide rule round %d: %d nets at %s times the least width; %d cell pins over their slew or load limit, on %d nets; setup %.1f ps." \
    $round [llength $wide_nets] $factor $::over_pins [llength $limit_nets] [function_slack]]
  set wide_nets $limit_nets
}

if { [llength $limit_nets] > 0 } {
  set before [current_masters]
  global_route -start_incremental
  set held {}
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      dict set held [$net getName] 1
    } else {
      $net setDoNotTouch 1
    }
  }
  foreach name $limit_nets {
    if { ![dict exists $held $name] } {
      [$block findNet $name] setDoNotTouch 0
    }
  }
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
  foreach net [$block getNets] {
    if { ![dict exists $held [$net getName]] } {
      $net setDoNotTouch 0
    }
  }
  lassign [place_and_route_changes $before limits] cells nets
  set limit_nets [over_limit_nets $::env(REPAIR_OUT)/repair_limits_design.rpt]
  utl::info FLW 168 [format "Design repair of the nets over a limit: %d cells new or resized, %d nets routed again; %d cell pins over their slew or load limit, on %d nets." \
    $cells $nets $::over_pins [llength $limit_nets]]
}
utl::info FLW 167 [format "After the wide rule: %d cell pins over their slew or load limit, on %d nets." \
  $::over_pins [llength $limit_nets]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_function "After the wide rule"

# CELLS BEFORE THE THRESHOLD SWAP
set swap_masters {}
foreach inst [$block getInsts] {
  dict set swap_masters [$inst getName] [[$inst getMaster] getName]
}

# WHAT MAY CHANGE
# Only the cells of the paths that miss setup, and only in their threshold
# voltage, which keeps every cell's size, place and wires. A repair that
# also sized and buffered resized 1,700 cells on those paths alone, and
# rerouting their 2,100 nets through the crowded channels raised the
# router's violations from 2,669 to 22,122.
set open_cells {}
set_case_analysis 0 [get_ports scan_en]
set late [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
foreach path $late {
  foreach point [get_property $path points] {
    foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
      set inst [$block findInst [get_full_name $cell]]
      if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] } {
        dict set open_cells [get_full_name $cell] 1
      }
    }
  }
}
set kept {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set kept [$inst getName] 1
  }
}
set_dont_touch [get_cells *]
foreach name [dict keys $open_cells] {
  unset_dont_touch [get_cells $name]
}
utl::info FLW 163 [format "%d ends miss setup; %d cells on their paths may change threshold voltage." \
  [llength $late] [dict size $open_cells]]

# REPAIR
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence vt_swap
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_cells *]
foreach name [dict keys $kept] {
  [$block findInst $name] setDoNotTouch 1
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $swap_masters $name] && [dict get $swap_masters $name] ne [[$inst getMaster] getName] } {
    incr changed
  }
}

# RESULTS
# The swap keeps every wire, so the last extraction still holds.
report_function "After the repair"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format end -group_path_count 100 \
  > $::env(REPAIR_OUT)/repair_after.rpt
unset_case_analysis [get_ports scan_en]

set names [open $::env(REPAIR_OUT)/repair_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $masters $name] } {
    puts $names "$name new $master"
  } elseif { [dict get $masters $name] ne $master } {
    puts $names "$name [dict get $masters $name] $master"
  }
}
close $names
utl::info FLW 162 "$changed cells changed threshold voltage."

write_db $::env(REPAIR_OUT)/5_route.odb
write_sdc $::env(REPAIR_OUT)/5_route.sdc
