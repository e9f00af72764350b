# LOGIC REGIONS
# The ingest, dealer, command and register bank are kept in the west strip
# around the mouth of the channel above the compactor. The repeater copy of
# the upper tiles stands in that channel under them, and the copy of the
# lower tiles in the channel between them. Left free, the placer spread
# the dealer over every channel of the L, and its paths lost about 1 ns to
# wire.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set region_of_unit {
  u_ingest dealer u_dealer dealer u_command dealer u_reg_bank dealer
  u_repeater_north repeater u_repeater_south repeater_south
}

set regions {}
foreach {name x0 y0 x1 y1} $::env(LOGIC_REGIONS) {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  $region setRegionType INCLUSIVE
  dict set regions $name $region
}

# REGISTERS
# Synthesis keeps the unit in a register's name only, so each register
# goes by its name and every other cell by the registers that it feeds.
# A register that samples a partition's output directly is left free. It
# exists to split the wire across the die into two cycles, and in the
# dealer's fence all of that wire fell before it.
set label [dict create]
set open {}
set free 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set data [$inst findITerm D]
  if { $data ne "NULL" && [$data getNet] ne "NULL" } {
    set from_partition 0
    foreach source [[$data getNet] getITerms] {
      if { [$source isOutputSignal] && [[[$source getInst] getMaster] getType] eq "BLOCK" } {
        set from_partition 1
      }
    }
    if { $from_partition } {
      dict set label $inst free
      incr free
      continue
    }
  }
  if { [regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] } {
    dict set label $inst $unit
  } else {
    lappend open $inst
  }
}

# LOGIC
# A cell is labelled once every cell that it drives is, so the logic
# between two registers goes with the one at its end. A cell that also
# feeds other logic never goes with the repeater stage, or a dealer path
# would cross the channel twice within its cycle. The repeater stage keeps
# only buffers and inverters in front of its registers. A gate with two or
# more inputs goes with the dealer, so that the merge of build and dealt
# keys is made beside the dealer and only its result crosses, unless one
# input comes from the copy's own registers, as its reset does.
while { [llength $open] > 0 } {
  set still_open {}
  foreach inst $open {
    set found ""
    set copies {}
    set waiting 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set sink_inst [$sink getInst]
        if { $sink_inst eq $inst || [[$sink_inst getMaster] getType] ne "CORE" } {
          continue
        }
        if { ![dict exists $label $sink_inst] } {
          set waiting 1
          continue
        }
        set sink_label [dict get $label $sink_inst]
        if { [string match u_repeater* $sink_label] && $sink_label ni $copies } {
          lappend copies $sink_label
        }
        if { $found eq "" || [string match u_repeater* $found] } {
          set found $sink_label
        }
      }
    }
    # A cell that feeds both repeater copies stays beside the dealer, where
    # their wires part.
    if { [llength $copies] > 1 } {
      set found u_dealer
    }
    if { [string match u_repeater* $found] } {
      set inputs 0
      set own 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        incr inputs
        foreach source [[$iterm getNet] getITerms] {
          if { [$source isOutputSignal] && [dict exists $label [$source getInst]]
               && [dict get $label [$source getInst]] eq $found } {
            set own 1
          }
        }
      }
      if { $inputs > 1 && !$own } {
        set found u_dealer
      }
    }
    if { $waiting } {
      lappend still_open $inst
    } elseif { $found ne "" } {
      dict set label $inst $found
    }
  }
  if { [llength $still_open] == [llength $open] } {
    break
  }
  set open $still_open
}

# MEMBERS
set members [dict create]
dict for {inst unit} $label {
  if { [dict exists $region_of_unit $unit] } {
    set name [dict get $region_of_unit $unit]
    [dict get $regions $name] addInst $inst
    dict incr members $name
  }
}
utl::info FLW 133 "$free registers that sample a partition stay outside the regions."
dict for {name region} $regions {
  set area 0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
  set box [lindex [$region getBoundaries] 0]
  set box_area [expr { double([$box getDX]) * [$box getDY] }]
  utl::info FLW 131 [format "Region %s: %d cells, %.0f um2, %.0f%% of its box." $name \
    [dict get $members $name] [expr { $area / double($dbu * $dbu) }] [expr { 100.0 * $area / $box_area }]]
}
