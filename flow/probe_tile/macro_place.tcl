set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
# The placer puts a macro's origin on the 48 nm grid of M4, rounding to the
# nearest point, so the tops are aligned below the core's edge by hand.
set core_top [expr {floor($core_top / 0.048) * 0.048}]
set middle [expr {($core_left + $core_right) / 2.0}]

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

# CUCKOO TABLES
# Pipe 0's tables stand in a column on the west edge, mirrored so that their
# pins face east, and pipe 1's on the east edge facing west. Each pipe's logic
# fills the channel in front of its pins, and the south band is left whole for
# the pins, the queues and the build engine.
set table_width 16.72
set table_height 42.0
set gap 2.16
foreach {pipe x orientation} [list 0 $core_left MY 1 [expr {$core_right - $table_width}] R0] {
  for {set index 0} {$index < 2} {incr index} {
    set name [lindex $tables [expr {2 * $pipe + $index}]]
    set y [expr {$core_top - ($index + 1) * $table_height - $index * $gap}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# SEEN-SETS
# Back to back on the north edge between the table columns, each with its
# pins toward its own pipe's channel.
set seen_width 8.36
set seen_height 33.6
set y [expr {$core_top - $seen_height}]
place_macro -macro_name [lindex $seen_sets 0] \
  -location [list [expr {$middle - $gap / 2 - $seen_width}] $y] -orientation R0
place_macro -macro_name [lindex $seen_sets 1] \
  -location [list [expr {$middle + $gap / 2}] $y] -orientation MY

foreach name [concat $tables $seen_sets] {
  [$block findInst $name] setPlacementStatus FIRM
}
