# SETUP REPAIR
# The top's long wires across the die leave the electrical repair with
# chains of small buffers, so setup is repaired here, before detailed
# placement, on the placement's wire estimates. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# REGION MEMBERS AFTER REPAIR
# Buffers added by the repair belong to no region. Detailed placement would
# then move those that stand inside a region out of it, away from the cells
# that they serve, so each one joins the region that it stands in.
set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if { [$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      $region addInst $inst
      incr joined
    }
  }
}
utl::info FLW 132 "$joined repair cells joined the region they stand in."
