# NOTCH KEEP-OUT
# The global router works on the die's bounding box and would route through
# the notch, so every routing layer is blocked there. Each layer's blockage
# stands two tracks off the die's edges, since the router counts the
# blockage as metal, and stepping B's result pins and core_clk lie against
# those edges. At one minimum spacing, the end of core_clk's M7 wire broke
# the end-of-line rule against it.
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
foreach {x y} $::env(DIE_AREA) {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  if { $x != [tcl::mathfunc::min {*}$xs] && $x != $die_x1 &&
       $y != [tcl::mathfunc::min {*}$ys] && $y != $die_y1 } {
    foreach layer [$tech getLayers] {
      if { [$layer getType] == "ROUTING" } {
        set spacing [expr { 2 * [$layer getPitch] }]
        odb::dbObstruction_create $block $layer [expr { $x + $spacing }] [expr { $y + $spacing }] \
          $die_x1 $die_y1
      }
    }
    # The polygon die brings its own blockage of every layer, flush with
    # the notch's edges. On routing layers it stands in place of the
    # blockages above, so that core_clk's pin does not abut it.
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box xMin] == $x && [$box yMin] == $y && [[$box getTechLayer] getType] == "ROUTING" } {
        odb::dbObstruction_destroy $obstruction
      }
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
