# Pin order of a stream, the compactor's own: data, keep, last, valid and
# ready, each bus from bit 0
proc stream_pins { stream } {
  set names {}
  for { set bit 0 } { $bit < 512 } { incr bit } {
    lappend names "${stream}_tdata\[$bit\]"
  }
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend names "${stream}_tkeep\[$bit\]"
  }
  return [concat $names ${stream}_tlast ${stream}_tvalid ${stream}_tready]
}

proc bus_pins { name width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Track offset and pitch across the pin, and half the pin's length
set ::pin_layers {
  M4 {0.012 0.048 0.042}
  M5 {0.012 0.048 0.042}
  M6 {0.016 0.064 0.035}
  M7 {0.016 0.064 0.035}
}

proc on_track { layer position } {
  lassign [dict get $::pin_layers $layer] offset pitch
  return [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
}

# Places one pin against an edge, inside the die: the edge is given by the
# coordinate that it keeps and the side on which the die lies (+1 or -1)
proc place_edge_pin { name layer edge fixed inside position } {
  set half_length [lindex [dict get $::pin_layers $layer] 2]
  set across [expr { $fixed + $inside * $half_length }]
  set along [on_track $layer $position]
  if { $edge == "vertical" } {
    place_pin -pin_name $name -layer $layer -location [list $across $along]
  } else {
    place_pin -pin_name $name -layer $layer -location [list $along $across]
  }
}

# Places pins in pairs every 0.128 um from start: the first of a pair on
# the lower layer, the second on the upper one, so that each layer keeps
# two tracks between pins
proc place_edge_pins { names edge fixed inside start } {
  if { $edge == "vertical" } {
    set layers {M4 M6}
  } else {
    set layers {M5 M7}
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % 2 }]]
    set position [expr { $start + ($index / 2) * 0.128 + ($index % 2) * 0.064 }]
    place_edge_pin $name $layer $edge $fixed $inside $position
    incr index
  }
}

# DIE OUTLINE
# The notch corner is the one vertex of the L that is not on its bounding box.
set outline $::env(DIE_AREA)
set xs {}
set ys {}
foreach {x y} $outline {
  lappend xs $x
  lappend ys $y
}
set die_height [tcl::mathfunc::max {*}$ys]
set notch_corner {}
foreach {x y} $outline {
  if { $x != [tcl::mathfunc::min {*}$xs] && $x != [tcl::mathfunc::max {*}$xs] &&
       $y != [tcl::mathfunc::min {*}$ys] && $y != $die_height } {
    set notch_corner [list $x $y]
  }
}
if { $notch_corner == {} } {
  utl::error FLW 111 "The die has no notch corner."
}
lassign $notch_corner notch_x notch_y

# CHANNELS
# The channel above the compactor ends 6 um below the upper tiles, and the
# channel beside it 6 um west of u_tile2
foreach {name x y} $::env(PARTITION_SLOTS) {
  dict set slots $name [list $x $y]
}
set upper_channel_y [expr { [lindex [dict get $slots u_tile0] 1] - 6.0 }]
set east_channel_x [expr { [lindex [dict get $slots u_tile2] 0] - 6.0 }]

# INGEST, WEST EDGE
# Centred on the channel between the compactor and the upper tiles, values
# on the side of the tiles
set ingest [concat [stream_pins in_off] [stream_pins in_val]]
place_edge_pins $ingest vertical 0 1 [expr { $upper_channel_y - [llength $ingest] * 0.064 / 2 }]

# RESULTS
# Stepping A puts them on the south edge, centred on the channel between
# the compactor and u_tile2, from west to east. Stepping B
# puts them on the notch's vertical edge, from 1.5 um above the notch corner
# upward. Both keep the order of the compactor's east edge from south to
# north, so that no two result wires need to cross.
set results [concat [stream_pins out_off] [stream_pins out_val]]
if { $::env(RESULT_EDGE) == "notch" } {
  place_edge_pins $results vertical $notch_x -1 [expr { $notch_y + 1.5 }]
} else {
  place_edge_pins $results horizontal 0 1 [expr { $east_channel_x - [llength $results] * 0.064 / 2 }]
}

# REGISTER PORT, CLOCKS AND SCAN, NORTH EDGE
# The register bank sits at the north end of the west strip
set north [concat {reg_clk reg_rst_n reg_req reg_write} [bus_pins reg_addr 8] \
  [bus_pins reg_wdata 32] reg_ack [bus_pins reg_rdata 32] \
  {core_rst_n scan_en} [bus_pins scan_in 24] [bus_pins scan_out 24]]
place_edge_pins $north horizontal $die_height -1 2.0

# CORE CLOCK
# On the notch's lower edge near its corner, so that the insertion delay to
# the five partitions is about equal. The pin stands 4 um from the corner,
# between two pairs of M7 straps, which would otherwise shut it in.
place_edge_pin core_clk M7 horizontal $notch_y -1 [expr { $notch_x + 4.0 }]
