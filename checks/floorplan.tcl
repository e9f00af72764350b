set level $::env(CHECK_LEVEL)
set faults 0

proc fault { message } {
  global faults
  puts "FAULT $message"
  incr faults
}

proc finish {} {
  global faults level
  if { $faults > 0 } {
    puts "FLOORPLAN CHECK FAIL $level: $faults faults"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS $level"
  exit 0
}

proc need_file { path what } {
  if { $path == "" || ![file readable $path] } {
    fault "$what is missing: '$path'"
    finish
  }
}

# Value of one variable in a flow's config.mk
proc setting { config name } {
  set file [open $config]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> value] } {
      return $value
    }
  }
  fault "$config sets no $name"
  return ""
}

# TARGETS
# Utilization in percent and the allowed deviation; memories of each level,
# and the one edge that carries every signal pin where a level has one
set targets {
  probe_tile {utilization 54 memories {fakeram_256x64 4 fakeregfile_128x64 2} chains {0 1 2 3} pin_edge east}
  compactor  {utilization 46 memories {fakeram7_64x256 8} chains {0 1 2 3}}
}
set utilization_tolerance 5.0
set channel_limit 12.0
set west_strip 48.0  ;# ingest, dealer, command and register bank, sized from their area
set halo 1.08
set layer_limits {probe_tile M5 compactor M5 aim_slice M7}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# INPUTS
set config $::env(CHECK_CONFIG_DIR)/$level/config.mk
need_file $config "the flow settings of $level"
foreach lef $::env(CHECK_LEFS) {
  need_file $lef "a LEF"
  read_lef $lef
}
need_file $::env(CHECK_DEF) "the placed DEF of $level"
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
if { [llength [$block getInsts]] == 0 } {
  fault "$::env(CHECK_DEF) has no components"
  finish
}
if { [llength [$block getBTerms]] == 0 } {
  fault "$::env(CHECK_DEF) has no pins"
  finish
}
if { [llength [$block getRows]] == 0 } {
  fault "$::env(CHECK_DEF) has no rows"
  finish
}

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc layer_rank { name } {
  global layer_order
  return [lsearch -exact $layer_order $name]
}

# ROUTING LAYERS
# The flow's limit, the pins and the supply wires
set limit [dict get $layer_limits $level]
set max_layer [setting $config MAX_ROUTING_LAYER]
if { $max_layer != $limit } {
  fault "$level routes up to '$max_layer' in its settings, not $limit"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [layer_rank $layer] > [layer_rank $limit] } {
        fault "pin [$bterm getName] is on $layer, above $limit"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [layer_rank $layer] > [layer_rank $limit] } {
        fault "supply wire of [$net getName] on $layer, above $limit"
        break
      }
    }
  }
}

# SCAN CHAINS
# Follows one chain from its input port through buffers, inverters, scan
# flops, plain pipeline registers and partition chains to a port. Returns the list of elements
# (flop instance, or partition and chain) and the port where it ends.
proc single_input { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $inputs] == 1 && [llength $outputs] == 1 } {
    return [lindex $outputs 0]
  }
  return ""
}

proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] } {
          set next $candidate
        }
      }
      if { $next == "" } {
        return ""
      }
    }
    set iterm $next
  }
  return ""
}

# Next element after a net: a port, a partition's chain input or a scan
# input, looked for through buffers and inverters
proc next_element { net } {
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    # A functional output that the same flop drives is not the chain's end.
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] getType] == "BLOCK" } {
        if { [regexp {^scan_in\[(\d+)\]$} $pin -> chain] } {
          return [list partition $inst $chain]
        }
      } elseif { $pin == "SI" } {
        return [list flop $inst]
      } elseif { $pin == "D" && [$inst findITerm CLK] != "NULL" && [$inst findITerm SI] == "NULL" } {
        return [list stage $inst]
      } elseif { [set output [single_input $inst]] != "" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return {}
}

# Follows one chain from its input port. Returns its elements ({flop CLOCK}
# or {partition NAME CHAIN}) and the port where it ends.
proc trace_chain { start } {
  set elements {}
  set net [$start getNet]
  for { set step 0 } { $step < 200000 && $net != "NULL" } { incr step } {
    set next [next_element $net]
    switch [lindex $next 0] {
      port {
        return [list $elements [lindex $next 1]]
      }
      partition {
        lassign $next kind inst chain
        lappend elements [list partition [$inst getName] $chain]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
      flop {
        set inst [lindex $next 1]
        lappend elements [list flop [clock_root [$inst findITerm CLK]]]
        set net [[$inst findITerm QN] getNet]
      }
      stage {
        # A plain register that the chain passes, as on the top's partition chains
        set inst [lindex $next 1]
        lappend elements [list stage [clock_root [$inst findITerm CLK]]]
        set output [$inst findITerm QN]
        if { $output == "NULL" } {
          set output [$inst findITerm Q]
        }
        set net [$output getNet]
      }
      default {
        return [list $elements ""]
      }
    }
  }
  return [list $elements ""]
}

# Checks every chain of a level: it must reach the scan output of its own
# number, and its flops must share one clock. Returns the chains' clocks
# and the partitions they pass.
proc check_chains { chains } {
  global block
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
      incr scan_flops
    }
  }
  set chained 0
  set summary {}
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm == "NULL" } {
      fault "port scan_in\[$chain\] is missing"
      continue
    }
    lassign [trace_chain $bterm] elements end
    if { $end != "scan_out\[$chain\]" } {
      fault "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    set clocks {}
    set partitions {}
    foreach element $elements {
      lassign $element kind first second
      if { $kind == "flop" || $kind == "stage" } {
        if { $kind == "flop" } {
          incr chained
        }
        if { [lsearch -exact $clocks $first] < 0 } {
          lappend clocks $first
        }
      } else {
        lappend partitions "$first:$second"
      }
    }
    if { [llength $clocks] > 1 } {
      fault "chain $chain mixes clocks: $clocks"
    }
    if { [llength $elements] == 0 } {
      fault "chain $chain holds no flop"
    }
    dict set summary $chain [list $clocks $partitions [llength $elements]]
    puts [format "chain %2d: %5d elements, clock %s %s" $chain [llength $elements] \
      [join $clocks ,] [join $partitions ,]]
  }
  if { $chained != $scan_flops } {
    fault "$chained of $scan_flops scan flops are on a chain"
  }
  return $summary
}

proc inst_box { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# PARTITIONS
if { $level != "aim_slice" } {
  set target [dict get $targets $level]

  # Utilization: cells, taps and memories over the core
  set core [setting $config CORE_AREA]
  if { [llength $core] != 4 } {
    fault "CORE_AREA of $level is not a box: '$core'"
    finish
  }
  lassign $core x0 y0 x1 y1
  set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set cell_area 0.0
  set memories {}
  set memory_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
      dict incr memories [$master getName]
      lappend memory_boxes [inst_box $inst]
      set orientation [$inst getOrient]
      if { $orientation ni {R0 MY} } {
        fault "memory [$inst getName] is placed $orientation, not R0 or MY"
      }
      set cell_area [expr { $cell_area + $area }]
    } elseif { [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]] } {
      continue
    } else {
      set cell_area [expr { $cell_area + $area }]
      if { ![$inst isPlaced] } {
        fault "cell [$inst getName] is not placed"
      }
    }
  }
  set utilization [expr { 100.0 * $cell_area / $core_area }]
  set goal [dict get $target utilization]
  puts [format "utilization %.1f%% (target %d%% within %.0f points)" $utilization $goal $utilization_tolerance]
  if { abs($utilization - $goal) > $utilization_tolerance } {
    fault [format "utilization %.1f%% is off the target %d%%" $utilization $goal]
  }

  # Memory count and keep-outs
  dict for {name count} [dict get $target memories] {
    set placed [expr { [dict exists $memories $name] ? [dict get $memories $name] : 0 }]
    puts "memories $name: $placed"
    if { $placed != $count } {
      fault "$placed of $count $name memories"
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set box [inst_box $inst]
    foreach memory $memory_boxes {
      if { [overlaps $box $memory] } {
        fault "cell [$inst getName] overlaps a memory"
      }
    }
  }

  # Signal pins on their edge
  if { [dict exists $target pin_edge] } {
    set edge [dict get $target pin_edge]
    set die [$block getDieArea]
    set edges [list west [um [$die xMin]] east [um [$die xMax]] south [um [$die yMin]] north [um [$die yMax]]]
    set off_edge 0
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      set box [$bterm getBBox]
      set distances [list west [expr { [um [$box xMin]] - [dict get $edges west] }] \
                          east [expr { [dict get $edges east] - [um [$box xMax]] }] \
                          south [expr { [um [$box yMin]] - [dict get $edges south] }] \
                          north [expr { [dict get $edges north] - [um [$box yMax]] }]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      if { $side != $edge || [dict get $distances $side] > 0.001 } {
        incr off_edge
        if { $off_edge <= 10 } {
          fault "pin [$bterm getName] is not on the $edge edge"
        }
      }
    }
    puts "signal pins off the $edge edge: $off_edge"
    if { $off_edge > 10 } {
      fault "[expr { $off_edge - 10 }] more pins off the $edge edge"
    }
  }

  check_chains [dict get $target chains]
  finish
}

# TOP LEVEL
# Die outline: an L whose notch corner is the one vertex off the bounding box
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
if { ![regexp {DIEAREA\s+([^;]*);} $text -> outline] } {
  fault "$::env(CHECK_DEF) has no DIEAREA"
  finish
}
set points {}
foreach {x y} [regexp -all -inline {[-\d.]+} $outline] {
  lappend points [list [um $x] [um $y]]
}
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set notch {}
foreach point $points {
  lassign $point x y
  if { $x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1 } {
    set notch [list $x $y]
  }
}
if { [llength $points] != 6 || [llength $notch] != 2 } {
  fault "the die is not an L: $outline"
  finish
}
lassign $notch notch_x notch_y
set notch_box [list $notch_x $notch_y $die_x1 $die_y1]
puts [format "die %.1f x %.1f um, notch corner at %.1f %.1f (%.0f%% of the box)" \
  $die_x1 $die_y1 $notch_x $notch_y \
  [expr { 100.0 * ($die_x1 - $notch_x) * ($die_y1 - $notch_y) / ($die_x1 * $die_y1) }]]

# Routing keep-out over the notch on every layer up to the top's limit
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y &&
       [um [$box xMax]] >= $die_x1 && [um [$box yMax]] >= $die_y1 } {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [lrange $layer_order 0 [layer_rank $limit]] {
  if { $layer ni $blocked } {
    fault "the notch is open to routing on $layer"
  }
}

# Partitions and their orientation
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  dict set partitions [$inst getName] [inst_box $inst]
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fault "[$inst getName] is placed [$inst getOrient], not R0, MX, MY or R180"
  }
  if { ![$inst isFixed] && [$inst getPlacementStatus] != "FIRM" } {
    fault "[$inst getName] is not fixed"
  }
  if { [overlaps [inst_box $inst] $notch_box] } {
    fault "[$inst getName] reaches into the notch"
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  if { $x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1 } {
    fault "[$inst getName] reaches outside the die"
  }
}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_compactor} {
  if { ![dict exists $partitions $name] } {
    fault "partition $name is missing"
  }
}
if { [dict size $partitions] != 5 } {
  fault "[dict size $partitions] partitions, not 5"
  finish
}

# The west strip widens beside the upper tiles by what they leave of the
# compactor's width and its east channel, less the channels between them
# and to the notch.
proc box_width { box } {
  return [expr { [lindex $box 2] - [lindex $box 0] }]
}
set upper_room [expr { max(0.0, [box_width [dict get $partitions u_compactor]] -
  [box_width [dict get $partitions u_tile0]] - [box_width [dict get $partitions u_tile1]] -
  $channel_limit) }]

# Channels: the gap on each side of a partition to the nearest block or die
# edge that faces it
set edges [list \
  [list vertical $die_x0 $die_y0 $die_y1] [list vertical $die_x1 $die_y0 $notch_y] \
  [list vertical $notch_x $notch_y $die_y1] [list horizontal $die_y0 $die_x0 $die_x1] \
  [list horizontal $die_y1 $die_x0 $notch_x] [list horizontal $notch_y $notch_x $die_x1]]
dict for {name box} $partitions {
  lassign $box x0 y0 x1 y1
  set gaps [dict create west 1e9 east 1e9 south 1e9 north 1e9]
  dict for {other other_box} $partitions {
    if { $other == $name } {
      continue
    }
    lassign $other_box ox0 oy0 ox1 oy1
    if { $oy0 < $y1 && $y0 < $oy1 } {
      if { $ox1 <= $x0 } { dict set gaps west [expr { min([dict get $gaps west], $x0 - $ox1) }] }
      if { $ox0 >= $x1 } { dict set gaps east [expr { min([dict get $gaps east], $ox0 - $x1) }] }
    }
    if { $ox0 < $x1 && $x0 < $ox1 } {
      if { $oy1 <= $y0 } { dict set gaps south [expr { min([dict get $gaps south], $y0 - $oy1) }] }
      if { $oy0 >= $y1 } { dict set gaps north [expr { min([dict get $gaps north], $oy0 - $y1) }] }
    }
  }
  foreach edge $edges {
    lassign $edge direction position from to
    if { $direction == "vertical" && $from < $y1 && $y0 < $to } {
      if { $position <= $x0 } { dict set gaps west [expr { min([dict get $gaps west], $x0 - $position) }] }
      if { $position >= $x1 } { dict set gaps east [expr { min([dict get $gaps east], $position - $x1) }] }
    }
    if { $direction == "horizontal" && $from < $x1 && $x0 < $to } {
      if { $position <= $y0 } { dict set gaps south [expr { min([dict get $gaps south], $y0 - $position) }] }
      if { $position >= $y1 } { dict set gaps north [expr { min([dict get $gaps north], $position - $y1) }] }
    }
  }
  puts [format "%-12s %7.2f %7.2f %7.2f %7.2f  gaps W %.2f E %.2f S %.2f N %.2f" $name $x0 $y0 $x1 $y1 \
    [dict get $gaps west] [dict get $gaps east] [dict get $gaps south] [dict get $gaps north]]
  dict for {side gap} $gaps {
    set limit $channel_limit
    if { $side == "west" && abs($gap - ($x0 - $die_x0)) < 1e-6 } {
      set limit [expr { $y0 > [lindex [dict get $partitions u_compactor] 3] ?
        $west_strip + $upper_room : $west_strip }]
    }
    if { $gap >= 1e9 } {
      fault "$name faces nothing on its $side side"
    } elseif { $gap > $limit + 0.1 } {
      fault [format "%s has a %.2f um gap on its %s side, over %.0f um" $name $gap $side $limit]
    }
  }
}

# Keep-outs: cells stay inside the L and clear of every partition's halo
set notch_cells 0
set halo_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    continue
  }
  set box [inst_box $inst]
  if { [overlaps $box $notch_box] } {
    incr notch_cells
  }
  dict for {name partition} $partitions {
    lassign $partition x0 y0 x1 y1
    if { [overlaps $box [list [expr { $x0 - $halo + 0.001 }] [expr { $y0 - $halo + 0.001 }] \
                             [expr { $x1 + $halo - 0.001 }] [expr { $y1 + $halo - 0.001 }]]] } {
      incr halo_cells
    }
  }
}
if { $notch_cells > 0 } {
  fault "$notch_cells cells lie in the notch"
}
if { $halo_cells > 0 } {
  fault "$halo_cells cells lie within $halo um of a partition"
}

# Top-level pins: the edge each group must be on
proc pin_side { bterm } {
  global die_x0 die_y0 die_x1 die_y1 notch_x notch_y
  set box [$bterm getBBox]
  set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
  set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
  set margin 0.2
  if { $x < $die_x0 + $margin } { return west }
  if { $y < $die_y0 + $margin } { return south }
  if { $y > $die_y1 - $margin } { return north }
  if { $x > $die_x1 - $margin } { return east }
  if { abs($x - $notch_x) < $margin && $y >= $notch_y } { return notch_vertical }
  if { abs($y - $notch_y) < $margin && $x >= $notch_x } { return notch_horizontal }
  return inside
}

set result_side [expr { $::env(CHECK_RESULT_EDGE) == "notch" ? "notch_vertical" : "south" }]
set pin_rules [list \
  {in_*} west {out_*} $result_side {reg_*} north {scan_*} north \
  core_rst_n north reg_clk north reg_rst_n north]
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] == "NONE" } {
    fault "pin $name is not placed"
    continue
  }
  set side [pin_side $bterm]
  if { $name == "core_clk" } {
    set box [$bterm getBBox]
    set distance [expr { hypot([um [$box xMin]] - $notch_x, [um [$box yMin]] - $notch_y) }]
    puts [format "core_clk %.1f um from the notch corner, on %s" $distance $side]
    if { $distance > 5.0 } {
      fault [format "core_clk is %.1f um from the notch corner" $distance]
    }
    continue
  }
  set expected ""
  foreach {pattern rule_side} $pin_rules {
    if { [string match $pattern $name] } {
      set expected $rule_side
      break
    }
  }
  if { $expected == "" } {
    fault "pin $name has no rule"
  } elseif { $side != $expected } {
    incr wrong
    if { $wrong <= 10 } {
      fault "pin $name is on the $side edge, not $expected"
    }
  }
}
if { $wrong > 10 } {
  fault "[expr { $wrong - 10 }] more pins on a wrong edge"
}

# Partition pins as placed: each group faces its feed
# The tiles of each pair face each other across the channel between them.
set facing {
  u_tile0     {deal_* {east} surv_* {east}}
  u_tile1     {deal_* {west} surv_* {west}}
  u_tile2     {deal_* {east} surv_* {east}}
  u_tile3     {deal_* {west} surv_* {west}}
  u_compactor {out_* {east} surv_* {north east} order_* {north west}}
}
dict for {name rules} $facing {
  set inst [$block findInst $name]
  lassign [dict get $partitions $name] x0 y0 x1 y1
  set counts {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach {pattern sides} $rules {
      if { ![string match $pattern $pin] } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
      set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
      set distances [list west [expr { $x - $x0 }] east [expr { $x1 - $x }] \
                          south [expr { $y - $y0 }] north [expr { $y1 - $y }]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      if { $side ni $sides } {
        dict incr counts "$pattern on $side"
      }
    }
  }
  dict for {what count} $counts {
    fault "$name has $count pins $what, facing away from their feed"
  }
}

# Supplies: the grid's pins are on M7
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm == "NULL" } {
    fault "supply pin $net is missing"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $layers } {
        lappend layers $layer
      }
    }
  }
  if { $layers != {M7} } {
    fault "supply pins of $net are on '$layers', not M7"
  }
}

# Scan: 24 chains, 0 to 15 through the tiles, 16 to 19 through the
# compactor, 20 to 22 on core_clk at the top and 23 on reg_clk
set chains {}
for { set chain 0 } { $chain < 24 } { incr chain } {
  lappend chains $chain
}
set summary [check_chains $chains]
dict for {chain entry} $summary {
  lassign $entry clocks passes count
  if { $chain < 16 } {
    set expected [list "u_tile[expr { $chain / 4 }]:[expr { $chain % 4 }]"]
  } elseif { $chain < 20 } {
    set expected [list "u_compactor:[expr { $chain - 16 }]"]
  } else {
    set expected {}
  }
  if { $passes != $expected } {
    fault "chain $chain passes '$passes', not '$expected'"
  }
  # A partition chain passes one register of the top's scan stage at each end.
  if { $chain < 20 && ($count != 3 || $clocks != {core_clk}) } {
    fault "chain $chain has $count elements on '$clocks', not its two stage registers on core_clk and the partition"
  }
  if { $chain >= 20 } {
    set clock [expr { $chain == 23 ? "reg_clk" : "core_clk" }]
    if { $clocks != [list $clock] } {
      fault "chain $chain is on '$clocks', not $clock"
    }
  }
}

finish
