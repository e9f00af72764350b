# Ports matching a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 211 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

proc bits {bus from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Keeps the ports together, in the order given, on a stretch of one edge
# (top, bottom, left or right, in um from the die's lower left corner)
proc pin_group {edge from to names} {
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to -group -order
}

# Places the ports one after another up the east or west edge on M4, from y
# at an even pitch (both in um), each on the M4 track nearest its place
proc pin_column {edge from pitch names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M4]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set die [$block getDieArea]
  set x [expr {($edge eq "right" ? [$die xMax] : [$die xMin]) / double($dbu)}]

  set position $from
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 212 "No port $name."
    }
    set track [expr {round(($position * $dbu - $origin) / double($step))}]
    set y [expr {($origin + $track * $step) / double($dbu)}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
