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
proc mirror { orientation } {
  return [dict get {N FS S FN FN S FS N} $orientation]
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
  set height [$master getHeight]
  set index 0
  foreach {- memory cell x y orientation} [regexp -all -inline \
      {\n\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
    set memory_master [$db findMaster $cell]
    if { $memory_master eq "NULL" } {
      continue
    }
    if { [$inst getOrient] eq "MX" } {
      set y [expr { $height - $y - [$memory_master getHeight] }]
      set orientation [mirror $orientation]
    }
    set copy [odb::dbInst_create $block $memory_master "picture_[$inst getName]_[incr index]"]
    $copy setOrient [dict get {N R0 S R180 FN MY FS MX} $orientation]
    $copy setLocation [expr { $x0 + $x }] [expr { $y0 + $y }]
    $copy setPlacementStatus FIRM
  }
}

# Cells and macros at 0.5 um a pixel, without taps and supplies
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
save_image -resolution 0.5 {*}$options $::env(IMAGE)
