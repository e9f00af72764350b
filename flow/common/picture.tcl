foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Outlines of cells and macros only, at 0.2 um a pixel. Coarser, the
# standard cells are no longer drawn.
set options {}
foreach {control visible} {
  Layers/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 0.2 {*}$options $::env(IMAGE)
