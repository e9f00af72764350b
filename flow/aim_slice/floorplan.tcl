# NOTCH KEEP-OUT
# The global router works on the die's bounding box and would route through
# the notch, so every routing layer is blocked there, flush with the die's
# edges: sign-off holds every wire one spacing off them. core_clk's M7 pin
# lies against the notch's lower edge, and a blockage abutting it broke the
# end-of-line rule at the pin, so M7 leaves a gap of two tracks there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set xs {}
set ys {}
foreach {x y} $::env(DIE_AREA) {
  lappend xs [expr { round($x * $dbu) }]
  lappend ys [expr { round($y * $dbu) }]
}
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x0 [$clock_box xMin]
set clock_x1 [$clock_box xMax]
foreach {x y} $::env(DIE_AREA) {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  if { $x != [tcl::mathfunc::min {*}$xs] && $x != $die_x1 &&
       $y != [tcl::mathfunc::min {*}$ys] && $y != $die_y1 } {
    # The polygon die's own blockages give way to these.
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box xMin] == $x && [$box yMin] == $y && [[$box getTechLayer] getType] == "ROUTING" } {
        odb::dbObstruction_destroy $obstruction
      }
    }
    foreach layer [$tech getLayers] {
      if { [$layer getType] != "ROUTING" } {
        continue
      }
      if { [$layer getName] != "M7" || $clock_x0 < $x || [$clock_box yMax] != $y } {
        odb::dbObstruction_create $block $layer $x $y $die_x1 $die_y1
        continue
      }
      set gap [expr { 2 * [$layer getPitch] }]
      odb::dbObstruction_create $block $layer $x [expr { $y + $gap }] $die_x1 $die_y1
      odb::dbObstruction_create $block $layer $x $y [expr { $clock_x0 - $gap }] [expr { $y + $gap }]
      odb::dbObstruction_create $block $layer [expr { $clock_x1 + $gap }] $y $die_x1 [expr { $y + $gap }]
    }
    odb::dbBlockage_create $block $x $y $die_x1 $die_y1
    utl::info FLW 121 [format "Notch from %.2f %.2f um blocked on every layer." \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}

# SCAN FLOPS
# The registers on the partitions' scan pins are part of the chains already.
source $::env(LAYOUT_COMMON)/scan.tcl
scan_swap_flops u_scan_stage.*

# REGIONS
source $::env(TOP_FLOW_DIR)/regions.tcl

# CHANNEL KEEP-OUTS
# Soft placement blockages until the clock tree, named in the outline's
# derivation. Hard ones failed the placement check over the taps and the
# fixed result repeaters.
foreach {name x0 y0 x1 y1} $::env(CHANNEL_KEEPOUTS) {
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
  utl::info FLW 122 "Channel keep-out $name from $x0 $y0 to $x1 $y1 um."
}
