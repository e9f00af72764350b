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

# Places pins in pairs every 0.128 um from start, or every pair_pitch: the
# first of a pair on the lower layer, the second on the upper one, so that
# each layer keeps two tracks between pins
proc place_edge_pins { names edge fixed inside start { pair_pitch 0.128 } } {
  if { $edge == "vertical" } {
    set layers {M4 M6}
  } else {
    set layers {M5 M7}
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % 2 }]]
    set position [expr { $start + ($index / 2) * $pair_pitch + ($index % 2) * 0.064 }]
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
# Stepping A puts them on the south edge, mostly under the compactor, from
# 30 um east of the channel between the compactor and u_tile2 westward.
# The higher results go west on M6 over the compactor and down on M7, the
# lowest down the channel, so the order from west to east is the
# compactor's east edge from north to south, and no two result wires cross.
# Stepping B puts each one on M4 at the notch's vertical edge, level with
# its own pin on the compactor's east edge across the channel.
set results [concat [stream_pins out_off] [stream_pins out_val]]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if { $::env(RESULT_EDGE) == "notch" } {
  set compactor [[$block findInst u_compactor] getMaster]
  lassign [dict get $slots u_compactor] - compactor_y
  foreach name $results {
    set box [[$compactor findMTerm $name] getBBox]
    set y [expr { $compactor_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    place_edge_pin $name M4 vertical $notch_x -1 $y
  }
} else {
  # A pair every 0.192 um spreads them over 111 um, two M7 tracks in three.
  # Wider spans lengthen the westward legs, which are the results' slowest
  # paths.
  set result_pair_pitch 0.192
  set result_span [expr { [llength $results] / 2 * $result_pair_pitch }]
  place_edge_pins [lreverse $results] horizontal 0 1 [expr { $east_channel_x + 30.0 - $result_span }] $result_pair_pitch
}

# REGISTER PORT, RESET AND TOP CHAINS, NORTH EDGE
# The register bank sits at the north end of the west strip
set north [concat {reg_clk reg_rst_n reg_req reg_write} [bus_pins reg_addr 8] \
  [bus_pins reg_wdata 32] reg_ack [bus_pins reg_rdata 32] {core_rst_n scan_en}]
for { set chain 20 } { $chain < 24 } { incr chain } {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $north horizontal $die_height -1 2.0

# PARTITION CHAINS, NORTH EDGE
# Each chain's pins stand above its own pins on the partition, so that the
# scan ports do not cross the die. Chains of the lower tiles, which lie
# beyond the notch, gather at the east end of the north edge.
set chains {u_tile0 0 u_tile1 4 u_tile2 8 u_tile3 12 u_compactor 16}
set wanted {}
foreach {name first} $chains {
  set master [[$block findInst $name] getMaster]
  lassign [dict get $slots $name] slot_x
  for { set local 0 } { $local < 4 } { incr local } {
    set box [[$master findMTerm "scan_in\[$local\]"] getBBox]
    set x [expr { $slot_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend wanted [list [expr { min($x, $notch_x - 6.0) }] [expr { $first + $local }]]
  }
}
set next_x 0.0
foreach pair [lsort -real -index 0 $wanted] {
  lassign $pair x chain
  set x [expr { max($x, $next_x) }]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] horizontal $die_height -1 $x
  set next_x [expr { $x + 0.256 }]
}

# CORE CLOCK
# On the notch's lower edge near its corner, so that the insertion delay to
# the five partitions is about equal. The pin stands 4 um from the corner,
# between two pairs of M7 straps, which would otherwise shut it in.
place_edge_pin core_clk M7 horizontal $notch_y -1 [expr { $notch_x + 4.0 }]
