# REGIONS OFF
# The logic regions have served global placement. The tree builder keeps
# its buffers out of a region, so the dealer's leaf buffers stood outside
# the west strip, up to 45 um from their registers, with 276 ps of clock
# slew there. Later legalization moves cells by a few sites at most.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr removed
}
utl::info FLW 151 "$removed logic regions removed ahead of the clock tree."

# CHANNEL KEEP-OUTS OFF
# The notch's blockage stays.
set dbu [$block getDefUnits]
set starts {}
foreach {name x0 y0 x1 y1} $::env(CHANNEL_KEEPOUTS) {
  lappend starts [list [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }]]
}
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin]] in $starts } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 152 "$removed channel keep-outs removed ahead of the clock tree."
