foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Outlines of cells and macros at 0.2 um a pixel, without fill and taps.
# Coarser, the standard cells are no longer drawn. A routed layout also
# shows its signal wires on M3 to M5.
set options {}
foreach {control visible} {
  Layers/* false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
if {[[ord::get_db_block] designIsRouted 0]} {
  foreach control {Layers/M3 Layers/M4 Layers/M5 Nets/Power Nets/Ground} visible {true true true false false} {
    lappend options -display_option [list $control $visible]
  }
}
save_image -resolution 0.2 {*}$options $::env(IMAGE)
