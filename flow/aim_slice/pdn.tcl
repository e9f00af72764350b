# NOTCH EDGE
# pdngen fills the core's bounding box and stops only at obstructions, so a
# strap could end in the core margin beside the notch, where it left the
# router no access to the stepping-B result pins. The margin along the
# notch's vertical edge is blocked on the grid's layers for pdngen alone,
# and post_pdn.tcl opens it again.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_margin 1.08
set die_x 0
set die_y 0
foreach {x y} $::env(DIE_AREA) {
  set die_x [expr { max($die_x, $x) }]
  set die_y [expr { max($die_y, $y) }]
}
foreach {x y} $::env(DIE_AREA) {
  if { $x > 0 && $x < $die_x && $y > 0 && $y < $die_y } {
    set notch_x $x
    set notch_y $y
  }
}
set ::notch_margin_blocks {}
foreach layer {M5 M6 M7} {
  lappend ::notch_margin_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr { round(($notch_x - $core_margin) * $dbu) }] [expr { round(($notch_y - $core_margin) * $dbu) }] \
    [expr { round($notch_x * $dbu) }] [expr { round($die_y * $dbu) }]]
}

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps serve the cells in the strips and channels. The M6
# and M7 mesh spans the whole L and is fed from its M7 straps, which are
# the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.70
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.70

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts between M6 and M7 are spread to 78 nm, because the default array
# breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS
# Each partition gets M6 straps of its own at the top's pitch, shifted so
# that a VDD and VSS pair crosses the middle of its M5 supply pins, because
# the IR solver feeds a partition's whole current into the middle of each
# pin. The top's M6 straps stop at the partition's halo. The offset names
# the first strap's centre line.
set strap_width 0.544
set strap_spacing 0.096
set strap_pitch 10.8
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set pins [[$inst findITerm VDD] getBBox]
  set middle [expr { ([$pins yMin] + [$pins yMax]) / 2.0 / $dbu }]
  set bottom [expr { [[$inst getBBox] yMin] / double($dbu) }]
  set pair_middle [expr { ($strap_width + $strap_spacing) / 2.0 }]
  set offset [expr { fmod($middle - $bottom - $pair_middle, $strap_pitch) }]
  set offset [expr { round(($offset < 0 ? $offset + $strap_pitch : $offset) * $dbu) / double($dbu) }]
  define_pdn_grid -macro -instances $name -name $name -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
  add_pdn_stripe -grid $name -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
}
