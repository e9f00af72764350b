# RESULT REPEATERS
# Each result output gets one strong repeater in the channel beside its own
# pin on the compactor's east edge, fixed there, and its two nets are left
# to the router. Repair otherwise strings up to a dozen buffers along each
# result, in the channel below the notch corner, and that channel was the
# top's most crowded place. From the repeater the wire runs on M6 and M7
# over the compactor to its port, and in stepping B across the channel to
# the notch's vertical edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set compactor [$block findInst u_compactor]
lassign [$compactor getLocation] compactor_x compactor_y
set compactor_box [$compactor getBBox]
set channel_x0 [expr { [$compactor_box xMax] + round(1.08 * $dbu) }]

# FREE ROOM IN THE CHANNEL ROWS
# Only fixed cells (taps, end caps) count, since the others are moved by
# detailed placement around the repeaters.
set row_free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] > $channel_x0 + 2 * $dbu || [$box xMax] <= $channel_x0 } {
    continue
  }
  dict set row_free [$box yMin] [list [expr { max([$box xMin], $channel_x0) }] \
    [expr { min([$box xMax], $channel_x0 + round(9.84 * $dbu)) }] [$row getSite] [$row getOrient]]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] > $channel_x0 && [$box xMin] < $channel_x0 + 12 * $dbu } {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Next free site from the west in a row, past every fixed cell there
proc next_site { row_y x0 x1 width site_width fixed_boxes } {
  set x $x0
  set moved 1
  while { $moved } {
    set moved 0
    foreach box $fixed_boxes {
      lassign $box bx0 by0 bx1 by1
      if { $by0 <= $row_y && $by1 > $row_y && $bx0 < $x + $width && $bx1 > $x } {
        set x [expr { $x0 + ((($bx1 - $x0) + $site_width - 1) / $site_width) * $site_width }]
        set moved 1
      }
    }
  }
  if { $x + $width > $x1 } {
    return -1
  }
  return $x
}

# RESULTS, SOUTH TO NORTH
set results {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "OUTPUT" || ![string match out_* $name] } {
    continue
  }
  set pin [$compactor findITerm $name]
  if { $pin eq "NULL" } {
    utl::error FLW 141 "The compactor has no pin $name."
  }
  set pin_box [[$pin getMTerm] getBBox]
  lappend results [list $name [expr { $compactor_y + ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
}
set results [lsort -integer -index 1 $results]

set row_ys [lsort -integer [dict keys $row_free]]
set width [$repeater_master getWidth]
set placed 0
foreach result $results {
  lassign $result name pin_y
  set pin [$compactor findITerm $name]
  set inner_net [$pin getNet]
  set port_net [[$block findBTerm $name] getNet]

  # One buffer between the pin and the port, whatever the flow put there
  set chain {}
  set net $inner_net
  while { $net ne $port_net } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
      utl::error FLW 142 "$name does not run from the compactor to its port through buffers alone."
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      utl::error FLW 143 "$name passes [$inst getName], which is no buffer."
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if { [llength $chain] == 0 } {
    set repeater [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_nets [$inner_net getName]] \
      -buffer_name result_repeater -net_name result_net]
    set repeater [$block findInst [get_full_name $repeater]]
  } else {
    set repeater [lindex $chain 0]
    foreach extra [lrange $chain 1 end] {
      set out_net [[$extra findITerm Y] getNet]
      set in_net [[$extra findITerm A] getNet]
      [$extra findITerm A] disconnect
      [$extra findITerm Y] disconnect
      foreach iterm [$out_net getITerms] {
        $iterm disconnect
        $iterm connect $in_net
      }
      foreach bterm [$out_net getBTerms] {
        $bterm connect $in_net
      }
      odb::dbInst_destroy $extra
      odb::dbNet_destroy $out_net
    }
    $repeater swapMaster $repeater_master
  }

  # Nearest row with room, alternating above and below the pin
  set best ""
  foreach row_y $row_ys {
    lappend by_distance [list [expr { abs($row_y + [$repeater_master getHeight] / 2 - $pin_y) }] $row_y]
  }
  foreach candidate [lsort -integer -index 0 $by_distance] {
    set row_y [lindex $candidate 1]
    lassign [dict get $row_free $row_y] x0 x1 site orient
    set x [next_site $row_y $x0 $x1 $width [$site getWidth] $fixed_boxes]
    if { $x >= 0 } {
      set best [list $x $row_y $orient]
      break
    }
  }
  unset by_distance
  if { $best eq "" } {
    utl::error FLW 144 "No room is left in the channel for the repeater of $name."
  }
  lassign $best x row_y orient
  $repeater setOrient $orient
  $repeater setLocation $x $row_y
  $repeater setPlacementStatus FIRM
  lappend fixed_boxes [list $x $row_y [expr { $x + $width }] [expr { $row_y + [$repeater_master getHeight] }]]
  $repeater setDoNotTouch 1
  [[$repeater findITerm A] getNet] setDoNotTouch 1
  [[$repeater findITerm Y] getNet] setDoNotTouch 1
  incr placed
}
utl::info FLW 145 "$placed result repeaters fixed in the channel beside the compactor."
