foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# MEMORIES OF THE PARTITIONS
# The top sees each partition as a box, so the memories are read from the
# partition's own DEF and drawn at their places in every copy. They are
# added to this session only.
# A memory's DEF orientation after the partition is mirrored about its x
# axis (MX) or its y axis (MY)
proc mirror_x { orientation } {
  return [dict get {N FS S FN FN S FS N} $orientation]
}
proc mirror_y { orientation } {
  return [dict get {N FN S FS FN N FS S} $orientation]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set name [$master getName]
  set def_file $::env(PARTITION_DEF_[string toupper $name])
  set file [open $def_file]
  set text [read $file]
  close $file
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  foreach {- memory cell x y orientation} [regexp -all -inline \
      {\n\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
    set memory_master [$db findMaster $cell]
    if { $memory_master eq "NULL" } {
      continue
    }
    if { [$inst getOrient] in {MX R180} } {
      set y [expr { $height - $y - [$memory_master getHeight] }]
      set orientation [mirror_x $orientation]
    }
    if { [$inst getOrient] in {MY R180} } {
      set x [expr { $width - $x - [$memory_master getWidth] }]
      set orientation [mirror_y $orientation]
    }
    set copy [odb::dbInst_create $block $memory_master "picture_[$inst getName]_[incr index]"]
    $copy setOrient [dict get {N R0 S R180 FN MY FS MX} $orientation]
    $copy setLocation [expr { $x0 + $x }] [expr { $y0 + $y }]
    $copy setPlacementStatus FIRM
  }
}

# Cells and macros at 0.5 um a pixel, without taps and supplies. A routed
# layout also shows its signal wires on M2 to M7.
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
if { [$block designIsRouted 0] } {
  foreach control {Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Nets/Power Nets/Ground} \
      visible {true true true true true true false false} {
    lappend options -display_option [list $control $visible]
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(IMAGE)
