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
# parts of the logic that talk east and west.
#
# Pipes 0 to 3 fill the west edge, mirrored to face east, with pipe 0 at the
# top below its survivor pins. Pipes 4 and 5 stand back to back in the
# middle of the south edge, facing west and east. Pipes 6 and 7 stand on the
# lower east edge facing west, and the east edge above them is left for the
# survivors of pipes 4 to 7 and the results.
set width 33.25
set height 46.8
set gap 0.48
set back_gap 2.16

proc place_memory {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# The west column leaves a few rows free between pipes 1 and 2. Their rails
# join the M5 straps over the column to the rest of the grid, which would
# otherwise reach these memories only through the block pins.
set y [expr {$core_top - $height}]
place_memory [lindex $memories 0] $core_left $y MY
place_memory [lindex $memories 1] $core_left [expr {$y - $gap - $height}] MY
place_memory [lindex $memories 3] $core_left $core_bottom MY
place_memory [lindex $memories 2] $core_left [expr {$core_bottom + $height + $gap}] MY

set middle [expr {($core_left + $width + $core_right - $width) / 2.0}]
place_memory [lindex $memories 4] [expr {$middle - $back_gap / 2 - $width}] $core_bottom R0
place_memory [lindex $memories 5] [expr {$middle + $back_gap / 2}] $core_bottom MY

set east_x [expr {$core_right - $width}]
place_memory [lindex $memories 6] $east_x [expr {$core_bottom + $height + $gap}] R0
place_memory [lindex $memories 7] $east_x $core_bottom R0
