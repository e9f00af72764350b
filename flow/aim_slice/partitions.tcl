# PARTITION SLOTS
# Lower-left corners in um come from the outline's derivation. Each
# partition's feed is the point its signal pins should face: the middle of
# the channel below an upper tile, and the corner north-west of a lower one,
# where the dealt data arrives from the notch corner.
set slots {}
foreach {name x y} $::env(PARTITION_SLOTS) {
  dict set slots $name [list $x $y]
}
set compactor_y [lindex [dict get $slots u_compactor] 1]
set allowed {R0 MX MY R180}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Centroid of a master's signal pins, in um from its origin
proc pin_centroid { master } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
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
  if { $name == "u_compactor" } {
    set orientations {R0}
    set feed [list [expr { $x + $width }] [expr { $y + $height }]]
  } elseif { $y > $compactor_y } {
    set orientations $allowed
    set feed [list [expr { $x + $width / 2 }] [expr { $y - 6.0 }]]
  } else {
    set orientations $allowed
    set feed [list [expr { $x - 6.0 }] [expr { $y + $height + 3.0 }]]
  }

  set best ""
  set best_distance 1e9
  foreach orientation $orientations {
    switch $orientation {
      R0   { set px $pin_x;                  set py $pin_y }
      MX   { set px $pin_x;                  set py [expr { $height - $pin_y }] }
      MY   { set px [expr { $width - $pin_x }]; set py $pin_y }
      R180 { set px [expr { $width - $pin_x }]; set py [expr { $height - $pin_y }] }
    }
    set distance [expr { hypot($x + $px - [lindex $feed 0], $y + $py - [lindex $feed 1]) }]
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
