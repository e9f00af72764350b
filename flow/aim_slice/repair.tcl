source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
read_db $::env(REPAIR_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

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
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr changed
  }
}

# RESULTS
# The wires are the same, so the extraction still holds.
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
