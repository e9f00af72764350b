# PARTITION SLOTS
# Lower-left corners in um come from the outline's derivation. Each
# tile's signal pins face the channel between it and its pair, where their
# repeater copy stands.
set slots {}
foreach {name x y} $::env(PARTITION_SLOTS) {
  dict set slots $name [list $x $y]
}
set compactor_y [lindex [dict get $slots u_compactor] 1]
set allowed {R0 MX MY R180}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Centroid of a master's signal pins matching a pattern, in um from its
# origin
proc pin_centroid { master { pattern * } } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]] } {
      continue
    }
    set box [$mterm getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
}

# ORIENTATION AND PLACEMENT
# Each partition takes the allowed orientation that brings its pin centroid
# nearest its feed point.
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $slots $name] } {
    continue
  }
  lassign [dict get $slots $name] x y
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    utl::error FLW 101 "$name is not a block ([$master getName])"
  }
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  lassign [pin_centroid $master] pin_x pin_y
  lassign [pin_centroid $master surv_*] survivor_x survivor_y
  if { $name == "u_compactor" } {
    set orientations {R0}
    set feed [list [expr { $x + $width }] [expr { $y + $height }]]
    set survivor_target {}
  } else {
    # A tile's pins face the channel toward its pair, which stands at the
    # same height, and its survivors the end nearer the compactor.
    set feed_x [expr { $x - 6.0 }]
    foreach {other other_x other_y} $::env(PARTITION_SLOTS) {
      if { $other ne $name && abs($other_y - $y) < 1e-3 && $other_x > $x } {
        set feed_x [expr { $x + $width + 6.0 }]
      }
    }
    set orientations $allowed
    set feed [list $feed_x [expr { $y + $height / 2 }]]
    set survivor_target [expr { $y > $compactor_y ? $y : $y + $height }]
  }

  set best ""
  set best_distance 1e9
  foreach orientation $orientations {
    switch $orientation {
      R0   { set px $pin_x;                  set py $pin_y;                    set sy $survivor_y }
      MX   { set px $pin_x;                  set py [expr { $height - $pin_y }]; set sy [expr { $height - $survivor_y }] }
      MY   { set px [expr { $width - $pin_x }]; set py $pin_y;                 set sy $survivor_y }
      R180 { set px [expr { $width - $pin_x }]; set py [expr { $height - $pin_y }]; set sy [expr { $height - $survivor_y }] }
    }
    set distance [expr { hypot($x + $px - [lindex $feed 0], $y + $py - [lindex $feed 1]) }]
    if { $survivor_target ne "" } {
      set distance [expr { abs($x + $px - [lindex $feed 0]) + abs($y + $sy - $survivor_target) }]
    }
    if { $distance < $best_distance - 1e-3 } {
      set best $orientation
      set best_distance $distance
    }
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $best
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 102 [format "%s (%s) at %.3f %.3f %s, %.1f x %.1f um, pins %.0f um from the feed" \
    $name [$master getName] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    $best $width $height $best_distance]
  incr placed
}

if { $placed != [dict size $slots] } {
  utl::error FLW 103 "placed $placed of [dict size $slots] partitions"
}
