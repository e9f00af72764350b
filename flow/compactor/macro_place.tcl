set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
# The placer puts a macro's origin on the 48 nm grid of M4, rounding to the
# nearest point, so the rows are aligned inside the core by hand.
set core_bottom [expr {ceil([$core yMin] / double($dbu) / 0.048) * 0.048}]
set core_top [expr {floor([$core yMax] / double($dbu) / 0.048) * 0.048}]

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
# Every memory's pins face the packer in the middle of the compactor, which
# reads all eight. Only M5 crosses a memory, so no memory stands between two
# parts of the logic that talk east and west. There are eight places:
#
#   west_0 to west_3   west edge from the top, mirrored to face east
#   south_west         middle of the south edge, facing west
#   south_east         back to back with it, facing east
#   east_upper         lower east edge, facing west
#   east_lower         below it, at the south edge
#
# The east edge above east_upper is left for the survivors of pipes 4 to 7
# and the results. Pipes take the places that keep the longest route from
# their survivor pins to their memory shortest (about 240 um): pipe 3 comes
# from the north-east corner and takes east_upper, and pipe 0 runs down the
# free west side to west_3.
set width 33.25
set height 46.8
set gap 0.48
set back_gap 2.16

set middle [expr {($core_left + $width + $core_right - $width) / 2.0}]
set east_x [expr {$core_right - $width}]
set west_top [expr {$core_top - $height}]
set places [dict create \
  west_0     [list $core_left $west_top MY] \
  west_1     [list $core_left [expr {$west_top - $gap - $height}] MY] \
  west_2     [list $core_left [expr {$core_bottom + $height + $gap}] MY] \
  west_3     [list $core_left $core_bottom MY] \
  south_west [list [expr {$middle - $back_gap / 2 - $width}] $core_bottom R0] \
  south_east [list [expr {$middle + $back_gap / 2}] $core_bottom MY] \
  east_upper [list $east_x [expr {$core_bottom + $height + $gap}] R0] \
  east_lower [list $east_x $core_bottom R0]]

# The west column leaves a few rows free between west_1 and west_2. Their
# rails join the M5 straps over the column to the rest of the grid, which
# would otherwise reach these memories only through the block pins.
set pipe_places {west_3 west_0 west_1 east_upper west_2 south_west south_east east_lower}

for {set pipe 0} {$pipe < 8} {incr pipe} {
  set name [lindex $memories $pipe]
  lassign [dict get $places [lindex $pipe_places $pipe]] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
