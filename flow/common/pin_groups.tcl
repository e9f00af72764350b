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
