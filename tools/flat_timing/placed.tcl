# Libraries first, so that set_layer_rc takes the kit's units.
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}
read_db $::env(FLAT_ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
