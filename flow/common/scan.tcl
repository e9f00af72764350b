# FLOP SWAP
# Plain flop master to its scan twin. ASAP7's SDFH and SDFL have QN only, as
# the DFF*QN flops do, so the swap keeps every register's polarity.
set ::scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Flops whose names match plain_pattern stay as they are.
proc scan_swap_flops {{plain_pattern ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  set unscannable {}

  foreach inst [$block getInsts] {
    if {$plain_pattern ne "" && [string match $plain_pattern [$inst getName]]} {
      incr kept
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> cell suffix]} {
      continue
    }
    if {![dict exists $::scan_twins $cell]} {
      if {[regexp {^(DFF|ASYNC_DFF|DFFASR)} $cell]} {
        lappend unscannable "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster "[dict get $::scan_twins $cell]_$suffix"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 301 "No scan twin of $master_name is loaded."
    }

    # Keep the register's name, so that equivalence and sign-off still find it.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }

  if {[llength $unscannable] > 0} {
    utl::error FLW 302 "Flops without a scan twin: [join $unscannable {, }]"
  }
  utl::info FLW 303 "Swapped $swapped flops for scan flops and kept $kept plain."
  return $swapped
}

# STITCHING
# Clock port behind a register's clock pin, through clock gates, buffers and
# inverters; empty if the pin has no single root.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Location seen with the pin edge turned to the south, for chains whose pins
# stand on the east edge
proc scan_frame_location {inst from} {
  lassign [scan_location $inst] x y
  if {$from eq "east"} {
    return [list $y [expr {-$x}]]
  }
  return [list $x $y]
}

# Orders one band of flops as a U: out from the pin edge along the band's
# west half and back along its east half, row by row. With the pins on the
# east edge the U runs west along the band's south half and back along its
# north half, column by column.
proc scan_order_band {flops from row_height} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_frame_location $inst $from] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lrange $keyed 0 [expr {$half - 1}]]
  set east [lrange $keyed $half end]

  set outward [expr {$from eq "north" ? "-decreasing" : "-increasing"}]
  set inward [expr {$from eq "north" ? "-increasing" : "-decreasing"}]

  set ordered {}
  foreach {half_flops direction} [list $west $outward $east $inward] {
    set rows [dict create]
    foreach entry $half_flops {
      set row [expr {int(floor([lindex $entry 2] / $row_height))}]
      dict lappend rows $row $entry
    }
    set row_keys [lsort -integer $direction [dict keys $rows]]
    set index 0
    foreach row $row_keys {
      set x_direction [expr {$index % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -real $x_direction -index 1 [dict get $rows $row]] {
        lappend ordered [lindex $entry 0]
      }
      incr index
    }
  }
  return $ordered
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Centre of a placed port in database units, or empty while it is unplaced
proc scan_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# Position in the chain of the flop nearest a pin. A flop whose output
# already drives more than two pins counts as 50 um further away, so that a
# lightly loaded flop drives the scan output.
proc scan_nearest {order location} {
  lassign $location pin_x pin_y
  set penalty [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best 0
  set best_distance ""
  set index 0
  foreach inst $order {
    lassign [scan_location $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 3} {
      set distance [expr {$distance + $penalty}]
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Cuts a scan output from the constant that the RTL gives it, and removes the
# tie cell once it drives nothing else.
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Keeps the flops of each clock leaf together, in the order in which the
# leaves first appear, so that a chain changes leaf only a few times. The
# tree builder balances gated leaves against free ones coarsely, and a
# chain that alternates between them needs a hold buffer at almost every
# flop.
proc scan_group_by_leaf {order} {
  set leaves [dict create]
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  set grouped {}
  dict for {leaf flops} $leaves {
    lappend grouped {*}$flops
  }
  return $grouped
}

# Stitches every scan flop of one clock into the chains given by their bit
# numbers on scan_in and scan_out. The flops are cut into one band a chain
# from west to east (from south to north when the pins are on the east
# edge), so the chains' pins should stand in the same order.
# No chain ends on a flop whose name matches sync_pattern.
proc scan_stitch_chains {clock chains {from south} {sync_pattern *first_stage*} {group_by_leaf 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {4.0 * $dbu}]

  set enable_bterm [$block findBTerm scan_en]
  if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
    utl::error FLW 311 "scan_en is missing or drives nothing."
  }
  set enable_net [$enable_bterm getNet]

  # SCAN FLOPS OF THIS CLOCK
  set flops {}
  set other 0
  foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SE]
    if {$scan_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    } else {
      incr other
    }
  }
  set count [llength $chains]
  if {[llength $flops] < $count} {
    utl::error FLW 312 "$clock has [llength $flops] scan flops for $count chains."
  }

  # BANDS FROM WEST TO EAST
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [scan_frame_location $inst $from] 0]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set total [llength $keyed]

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set band {}
    foreach entry [lrange $keyed $first $last] {
      lappend band [lindex $entry 0]
    }
    set order [scan_order_band $band $from $row_height]
    if {$group_by_leaf} {
      set order [scan_group_by_leaf $order]
    }

    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      utl::error FLW 313 "Ports scan_in\[$chain\] and scan_out\[$chain\] are missing."
    }

    # Once the pins are placed, the flops nearest them begin and end the
    # chain. The output's flop drives the port in function too, so a far one
    # costs a long wire on a timed path.
    set location [scan_port_location $in_bterm]
    if {$location ne ""} {
      set position [scan_nearest $order $location]
      set order [linsert [lreplace $order $position $position] 0 [lindex $order $position]]
    }
    set location [scan_port_location $out_bterm]
    if {$location ne ""} {
      set position [expr {[scan_nearest [lrange $order 1 end] $location] + 1}]
      set final_flop [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $final_flop
    }

    # A synchronizer's first stage must not drive the scan output.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $sync_pattern [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set keep [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $keep
    }

    # CHAIN WIRING
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_bterm connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }
    scan_free_output $out_bterm
    $out_bterm connect $previous

    utl::info FLW 314 "Chain $chain on $clock: [llength $order] flops."
  }
  if {$other > 0} {
    utl::info FLW 315 "$other scan flops are on other clocks and left for their own chains."
  }
}
