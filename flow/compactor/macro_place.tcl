set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
# The placer puts a macro's origin on the 48 nm grid of M4, rounding to the
# nearest point, so the bottom row is lifted onto that grid by hand.
set core_bottom [expr {ceil($core_bottom / 0.048) * 0.048}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend memories [$inst getName]
  }
}
# Name order is pipe order.
set memories [lsort -dictionary $memories]
if {[llength $memories] != 8} {
  utl::error FLW 221 "Expected 8 staging memories, found [llength $memories]."
}

# STAGING MEMORIES
# Four columns of two along the south edge. Columns A and B face each other
# across a channel that holds the combining registers of pipes 0 to 3, and
# columns C and D do the same for pipes 4 to 7. The upper memory of each
# column serves the pipe that arrives first from the north (0, 2) or sits
# nearer the packer (4, 6). The band above the memories takes the packer,
# the row-order logic and the north pins, and the strip east of column D
# takes pipes 4 to 7 from the east edge and the result registers.
set width 33.25
set height 46.8
set channel 34.02
set back_gap 2.16
set row_gap 4.32

set column_x [list $core_left]
lappend column_x [expr {[lindex $column_x 0] + $width + $channel}]
lappend column_x [expr {[lindex $column_x 1] + $width + $back_gap}]
lappend column_x [expr {[lindex $column_x 2] + $width + $channel}]
set orientations {MY R0 MY R0}
set lower_y $core_bottom
set upper_y [expr {$core_bottom + $height + $row_gap}]

for {set column 0} {$column < 4} {incr column} {
  foreach {row y} [list 0 $upper_y 1 $lower_y] {
    set name [lindex $memories [expr {2 * $column + $row}]]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
      -orientation [lindex $orientations $column]
    [$block findInst $name] setPlacementStatus FIRM
  }
}
