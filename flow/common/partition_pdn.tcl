# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND M5 STRAPS
# Every M5 strap is a supply pin, so the top can drop onto the partition from
# M6 anywhere, over the memories too. The straps pass over the memories, whose
# obstructions stop at M4.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 5.4
if {[info exists ::env(PARTITION_STRAP_PITCH)]} {
  set strap_pitch $::env(PARTITION_STRAP_PITCH)
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORIES
# Their supply pins are M4 bars across the whole macro, tapped by the M5
# straps above.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}
if {[llength $memory_masters] > 0} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid memories -layers {M4 M5}
}
