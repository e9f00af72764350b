foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Outlines of cells and macros only, about 500 pixels wide. Smaller, the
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
save_image -width 500 {*}$options $::env(IMAGE)
