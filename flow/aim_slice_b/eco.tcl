# STEPPING-A DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set routed_nets 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed_nets
  }
}
set routed [expr { $routed_nets > 0 }]

# TIMING VIEWS
# Slow corner only. Hold at the fast corner is left to sign-off.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach view $::env(PARTITION_LIBS) {
  read_liberty $view
}

# The routed database has its clock tree, so the port budgets count from the
# registers' mean arrival.
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(ECO_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# The same cells are barred as in the top's layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# RESULT PORTS
# The team's order along both result edges: data, keep, last, valid and
# ready of the offset stream, then of the value stream
set results {}
foreach stream {out_off out_val} {
  for { set bit 0 } { $bit < 512 } { incr bit } {
    lappend results "${stream}_tdata\[$bit\]"
  }
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend results "${stream}_tkeep\[$bit\]"
  }
  lappend results ${stream}_tlast ${stream}_tvalid ${stream}_tready
}

# Worst setup slack to the result outputs and from the two readys
proc result_slack { outputs inputs } {
  set to_outputs [get_property [find_timing_paths -path_delay max -to $outputs] slack]
  set from_inputs [get_property [find_timing_paths -path_delay max -from $inputs] slack]
  return [list $to_outputs $from_inputs]
}

set result_outputs [get_ports -filter "direction == output" $results]
set result_inputs [get_ports -filter "direction == input" $results]

# STAND-IN ROUTE
# A placed database has no wires to keep. It is routed globally first, so
# the ECO's incremental route starts from a full route as it would on the
# routed database.
if { !$routed } {
  utl::warn FLW 301 "The start database has no routing. A global route stands in for it."
  pin_access
  global_route -allow_congestion -congestion_iterations 30 -verbose
  estimate_parasitics -global_routing
} else {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
utl::info FLW 311 [format "Worst result paths before the ECO: %.1f ps to the outputs, %.1f ps from the readys." \
  {*}[result_slack $result_outputs $result_inputs]]

global_route -start_incremental

# NOTCH EDGE
# The notch corner is the one vertex of the die that is not on its bounding box.
set die [$block getDieArea]
set notch_corner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax] } {
    set notch_corner $point
  }
}
if { $notch_corner == {} } {
  utl::error FLW 302 "The die has no notch corner."
}
set notch_x [expr { [lindex $notch_corner 0] / double($dbu) }]

# STEPPING-B PIN PLACES
# As in the stepping-B floorplan: each pin on M4 against the notch's
# vertical edge, on the M4 track nearest to its own pin on the compactor's
# east edge
set compactor {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "compactor" } {
    set compactor $inst
  }
}
if { $compactor eq {} } {
  utl::error FLW 303 "No instance of the compactor."
}
set m4_offset 0.012                      ;# M4 track offset and pitch, and half a pin's length,
set m4_pitch 0.048                       ;# as in the floorplan's pin script
set m4_half_length 0.042
set pin_x [expr { $notch_x - $m4_half_length }]
foreach name $results {
  set iterm [$compactor findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 304 "The compactor has no pin $name."
  }
  set box [$iterm getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  dict set pin_y $name [expr { $m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch }]
}

# BUFFER CHAINS
# Stepping A reaches the south edge through a chain of buffers on every
# result. The buffer at the port is kept and moved beside the new pin, and
# the rest of the chain is removed.
proc is_buffer { inst } {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr { $cell ne "NULL" && $cell ne "" && [$cell is_buffer] }]
}

proc signal_iterm { inst output } {
  foreach iterm [$inst getITerms] {
    if { ($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal]) } {
      return $iterm
    }
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set port_buffers {}
set chain_buffers {}
foreach name $results {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set chain {}
  if { [$bterm getIoType] eq "OUTPUT" } {
    set inst [net_driver $net]
    while { $inst ne "NULL" && [is_buffer $inst] && [llength [net_loads $net]] <= 1 } {
      lappend chain $inst
      set net [[signal_iterm $inst 0] getNet]
      set inst [net_driver $net]
    }
  } else {
    set loads [net_loads $net]
    while { [llength $loads] == 1 && [is_buffer [lindex $loads 0]] } {
      set inst [lindex $loads 0]
      lappend chain $inst
      set net [[signal_iterm $inst 1] getNet]
      set loads [net_loads $net]
    }
  }
  if { $chain == {} } {
    utl::error FLW 305 "$name has no buffer at its port."
  }
  dict set port_buffers $name [lindex $chain 0]
  lappend chain_buffers {*}[lrange $chain 1 end]
}
set moved [dict values $port_buffers]
set moved_names {}
foreach inst $moved {
  dict set moved_names [$inst getName] 1
}
set removed_names {}
set chain_nets {}
foreach inst $chain_buffers {
  lappend removed_names [$inst getName]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      dict set chain_nets [[$iterm getNet] getName] 1
    }
  }
}
utl::info FLW 306 "[llength $moved] port buffers move, [llength $chain_buffers] chain buffers are removed."

# MOVE THE PINS
set old_pins {}
foreach name $results {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  dict set old_pins $name [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  place_pin -pin_name $name -layer M4 -location [list $pin_x [dict get $pin_y $name]]
}

# REMOVE THE CHAINS
# remove_buffers with no argument strips every buffer in the design, so it
# is called only with a list.
if { $chain_buffers != {} } {
  remove_buffers $removed_names
}

# PORT BUFFERS BESIDE THE NEW PINS
# Each is set at the row end beside its pin and legalized with every other
# cell locked. Fillers in the channel are removed first, so the buffers find
# free sites there.
set core_edge [expr { $notch_x - 1.08 }]
set ys [dict values $pin_y]
set fill_x0 [expr { int(($notch_x - 12.0) * $dbu) }]
set fill_y0 [expr { int(([tcl::mathfunc::min {*}$ys] - 3.0) * $dbu) }]
set fill_y1 [expr { int(([tcl::mathfunc::max {*}$ys] + 3.0) * $dbu) }]
set removed_fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] > $fill_x0 && [$box xMin] < int($notch_x * $dbu) &&
       [$box yMax] > $fill_y0 && [$box yMin] < $fill_y1 } {
    lappend removed_fillers [$inst getName]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 308 "[llength $removed_fillers] fillers removed from the channel beside the notch."

set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
dict for {name inst} $port_buffers {
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set x [expr { $core_edge - $width }]
  set y [expr { [dict get $pin_y $name] - 0.135 }]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $moved_names $name] } {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

# REPAIR ON THE TOUCHED NETS
# Every other cell and net is dont_touch, so that only the result paths
# change. Setup repair runs only where a result path misses, because it
# otherwise resizes the free cells to trade slack on paths that it may not
# touch.
proc buffer_nets { buffers } {
  set nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set touched [buffer_nets $moved]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $moved {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched] {
  unset_dont_touch [get_nets $name]
}
estimate_parasitics -placement
repair_design
set slacks [result_slack $result_outputs $result_inputs]
utl::info FLW 309 [format "Worst result paths at placement: %.1f ps to the outputs, %.1f ps from the readys." \
  {*}$slacks]
if { [tcl::mathfunc::min {*}$slacks] < 0 } {
  repair_timing -setup -skip_cell_moves
}

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $statuses [$inst getName]] } {
    lappend added $inst
  }
}
if { $added != {} } {
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set touched [dict merge $touched [buffer_nets [concat $moved $added]]]
utl::info FLW 307 "[llength $added] cells added by repair, [dict size $touched] nets touched."

# WIRES BESIDE THE NEW PINS
# Stepping A's wires may run up to one spacing off the notch's edge, where
# the new pins now stand. On route 16 the touched nets' new wires met them
# there in 11 shorts and about 100 spacing and end-of-line faults within
# 0.15 um of the edge (sign-off --only, aim_slice_b). Every signal net with
# a wire within ECO_PIN_STRIP um of the edge, along the pins and 3 um
# beyond, is therefore routed again with the touched nets. Clock nets keep
# their wires.
set strip_x0 [expr { int(($notch_x - $::env(ECO_PIN_STRIP)) * $dbu) }]
set strip_x1 [expr { int($notch_x * $dbu) }]
set strip_nets 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape xMax] > $strip_x0 && [$shape xMin] < $strip_x1 &&
         [$shape yMax] > $fill_y0 && [$shape yMin] < $fill_y1 } {
      dict set touched [$net getName] $net
      incr strip_nets
      break
    }
  }
}
utl::info FLW 314 "$strip_nets nets with wires beside the new pins are routed again."

# REROUTE THE TOUCHED NETS
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
# The router moves other nets' wires to make way. Every net that keeps its
# wires is therefore held as special wiring while the touched nets are
# routed, and gets its own wires back afterwards.
if { $routed } {
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] $wire
  }
  utl::info FLW 312 "[dict size $held] nets held while the touched nets are routed."

  detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt

  dict for {name wire} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# INGEST UNDER STEPPING B'S BUDGET
# Stepping B gives the ingest inputs 450 ps where stepping A gives 400, and
# on route 16 three paths from in_off_tvalid to the offset stream's slice
# register missed by 7.4 ps at sign-off. The combinational cells on the
# ingest paths with less than ECO_INGEST_MARGIN ps of setup slack, with
# scan_en held low as in the function mode, take their SLVT twins. A setup
# repair limited to threshold swaps changed none of them on the global
# routes' estimate, since it goes by the worst end of the whole design.
# That keeps every cell's place, size and wires: a repair that also sized
# and buffered them moved 308 cells in legalization and rewired their nets,
# which the frozen check refuses. The swap comes after the route, since the
# incremental global route takes a changed cell's nets as touched and
# routes them again. Registers keep their cells.
# The global routes give the wires' estimate here; on placement estimates a
# swap to 15 ps of slack left one end 0.35 ps short at sign-off.
if { $routed } {
  estimate_parasitics -global_routing
}
set ingest_inputs [get_ports {in_*_tdata* in_*_tkeep* in_*_tlast in_*_tvalid}]
set_case_analysis 0 [get_ports scan_en]
set ingest_free {}
foreach path [find_timing_paths -from $ingest_inputs -path_delay max -slack_max $::env(ECO_INGEST_MARGIN) \
                -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] } {
      dict set ingest_free [$inst getName] $inst
    }
  }
}
set ingest_resized {}
dict for {name inst} $ingest_free {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] } {
    continue
  }
  if { [[ord::get_db] findMaster $faster] eq "NULL" } {
    utl::error FLW 313 "$master has no SLVT twin."
  }
  replace_cell $name $faster
  lappend ingest_resized $inst
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 313 [format "%d cells on ingest paths within %s ps of setup, %d swapped to SLVT." \
  [dict size $ingest_free] $::env(ECO_INGEST_MARGIN) [llength $ingest_resized]]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 315 "Worst ingest path after the swap: [get_property [lindex [find_timing_paths -from $ingest_inputs -path_delay max] 0] slack] ps."
unset_case_analysis [get_ports scan_en]

# FILL
filler_placement -prefix ECO_FILLER_ $fillers

# DATABASE
# Written before the extraction, which drops the router's patches
write_db $::env(ECO_OUT)/5_route.odb
write_sdc $::env(ECO_OUT)/5_route.sdc
write_def $::env(ECO_OUT)/eco.def

# RESULTS
# The SPEF is the top's parasitics for flat timing of stepping B.
if { $routed } {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_OUT)/eco.spef
} else {
  estimate_parasitics -global_routing
}
puts "Function, scan_en low, stepping-B budgets:"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
utl::info FLW 310 [format "Worst result paths after the ECO: %.1f ps to the outputs, %.1f ps from the readys." \
  {*}[result_slack $result_outputs $result_inputs]]
report_checks -path_delay max -to $result_outputs -format end -group_path_count 5
report_checks -path_delay max -from $result_inputs -format end -group_path_count 5
report_checks -path_delay max -to $result_outputs -fields {slew cap fanout} \
  > $::env(ECO_OUT)/result_paths.rpt
report_checks -path_delay max -from $result_inputs -fields {slew cap fanout} \
  >> $::env(ECO_OUT)/result_paths.rpt
unset_case_analysis [get_ports scan_en]

# PIN MOVES AND TOUCHED NETS
set moves [open $::env(ECO_OUT)/pin_moves.txt w]
foreach name $results {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts $moves [format "%s %s %.3f %.3f %.3f %.3f" $name [[dict get $port_buffers $name] getName] \
    {*}[dict get $old_pins $name] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
close $moves
set nets [open $::env(ECO_OUT)/touched_nets.txt w]
puts $nets [join [lsort [dict keys $touched]] "\n"]
close $nets

# FROZEN EXCEPTIONS
# What the ECO moves, removes or reroutes, for the sign-off's frozen check.
# Nets count only where the start database had wires to compare. Fillers
# are left out, because the check does not count them.
# A swap of threshold voltage is no change to the frozen check, so the
# ingest cells are not listed.
set except [concat [list "out_*"] [dict keys $moved_names] $removed_names]

if { $routed } {
  set nets [lsort -unique [concat [dict keys $chain_nets] [dict keys $touched]]]
  lappend except {*}[lsearch -all -inline -not -glob $nets "out_*"]
}
set frozen [open $::env(ECO_OUT)/frozen.toml w]
puts $frozen "# Generated by flow/aim_slice_b/eco.tcl from [string map [list "[pwd]/" ""] $::env(ECO_START)]\
  ([llength $except] names). Do not edit."
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach name $except {
  puts $frozen "  '$name',"
}
puts $frozen "\]"
close $frozen

