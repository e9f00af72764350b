set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
# The placer puts a macro's origin on the 48 nm grid of M4, rounding to the
# nearest point, so the tops are aligned below the core's edge by hand.
set core_top [expr {floor($core_top / 0.048 + 1e-9) * 0.048}]

# Instances of one memory, in name order. The names put pipe 0's before
# pipe 1's, and table 0 before table 1.
proc memories_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set tables [memories_of fakeram_256x64]
set seen_sets [memories_of fakeregfile_128x64]
if {[llength $tables] != 4 || [llength $seen_sets] != 2} {
  utl::error FLW 201 "Expected 4 tables and 2 seen-sets, found [llength $tables] and [llength $seen_sets]."
}

# TABLES
# Each pipe's two tables face each other across one channel in the west of
# the tile, pipe 0's in the south half and pipe 1's in the north half. The
# west column is mirrored so that its pins face east. The memories block M2
# and M4, so the band between the pipes is left open across the whole tile,
# and the channel reaches the pins and the rest of the logic through it.
# A wider channel draws logic in, whose wires then crowd that band.
set table_width 16.72
set table_height 42.0
set channel 11.0
set core_bottom [expr {ceil([$core yMin] / double($dbu) / 0.048) * 0.048}]

set west_x $core_left
set east_x [expr {$west_x + $table_width + $channel}]
foreach {pipe y} [list 0 $core_bottom 1 [expr {$core_top - $table_height}]] {
  set pair [lrange $tables [expr {2 * $pipe}] [expr {2 * $pipe + 1}]]
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $y] -orientation R0
}

# SEEN-SETS
# Back to back with the east tables, pipe 0's at the south edge and pipe 1's
# at the north edge, facing east toward the queues and the survivors.
# The gap puts their pin edge at the west tables' offset from the M3 and M5
# tracks. At 2.16 and 2.2 um the router could not reach pins beside the
# memories' supply bars.
set seen_height 33.6
set gap 2.224
set seen_x [expr {$east_x + $table_width + $gap}]
place_macro -macro_name [lindex $seen_sets 0] -location [list $seen_x $core_bottom] -orientation MY
place_macro -macro_name [lindex $seen_sets 1] \
  -location [list $seen_x [expr {$core_top - $seen_height}]] -orientation MY

foreach name [concat $tables $seen_sets] {
  [$block findInst $name] setPlacementStatus FIRM
}
