# REPAIR SETTINGS
# Kept in the database, so every later stage repairs with them
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}

source $::env(LAYOUT_COMMON)/scan.tcl
scan_swap_flops
