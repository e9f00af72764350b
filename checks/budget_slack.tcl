# INPUTS
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BUDGET SLACK ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc readable {name} {
  set path [input $name]
  if {![file readable $path]} {
    puts "BUDGET SLACK ERROR $path ($name) is missing"
    exit 2
  }
  return $path
}

set level [input BUDGET_LEVEL]
set corner [input BUDGET_CORNER]
set table [input BUDGET_TABLE]
set platform [input FLOW_HOME]/platforms/asap7
if {$level ni {probe_tile compactor aim_slice flat}} {
  puts "BUDGET SLACK ERROR level $level is none of probe_tile, compactor, aim_slice and flat"
  exit 2
}
if {$corner ni {slow fast}} {
  puts "BUDGET SLACK ERROR corner $corner is neither slow nor fast"
  exit 2
}
puts "port budget slack of $level, function mode, $corner corner"

# PORT GROUPS
# One row of the budget tables each. A pattern names a port of the level,
# and at the top a pin of every instance of the partition.
set tile_groups {
  deal_build_cfg {deal_* build_* cfg_*}
  surv           {surv_*}
  stat           {stat_*}
  core_rst_n     {core_rst_n}
  scan_en_in     {scan_en scan_in*}
  scan_out       {scan_out*}
}
set compactor_groups {
  surv           {surv_*}
  order          {order_*}
  credit_stat    {credit_* stat_*}
  out_data       {out_*_tdata* out_*_tkeep* out_*_tlast out_*_tvalid}
  out_tready     {out_*_tready}
  rst_scan_in    {core_rst_n scan_en scan_in*}
  scan_out       {scan_out*}
}
set top_groups {
  in_data        {in_*_tdata* in_*_tkeep* in_*_tlast in_*_tvalid}
  in_tready      {in_*_tready}
  out_data       {out_*_tdata* out_*_tkeep* out_*_tlast out_*_tvalid}
  out_tready     {out_*_tready}
  reg_in         {reg_req reg_write reg_addr* reg_wdata*}
  reg_out        {reg_ack reg_rdata*}
  resets         {core_rst_n reg_rst_n}
  scan_en        {scan_en}
  scan_in        {scan_in*}
  scan_out       {scan_out*}
}

# LIBRARIES
# The SEQ views are the copies in BUDGET_SEQ_DIR, whose clock gates pass the
# clock whatever their enable. The kit's own views stop a gate's clock
# where its enable is held at 1 by case analysis, which leaves its
# registers untimed. The memories have a typical view only.
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
set seq_dir [input BUDGET_SEQ_DIR]
set process [dict get {slow SS fast FF} $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  set dir [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
  foreach threshold {LVT RVT SLVT} {
    set found [glob -nocomplain $dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "BUDGET SLACK ERROR expected one $group $threshold $process library in $dir, found [llength $found]"
      exit 2
    }
    read_liberty [lindex $found 0]
  }
}
if {$level eq "aim_slice"} {
  read_liberty [readable BUDGET_TILE_VIEW_[string toupper $corner]]
  read_liberty [readable BUDGET_COMPACTOR_VIEW_[string toupper $corner]]
} else {
  foreach memory {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
  }
}

# PHYSICAL VIEWS
# The timer learns from them which cells are macros, and the budgets'
# reference register is chosen among the others.
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
if {$level eq "aim_slice"} {
  read_lef [readable BUDGET_TILE_LEF]
  read_lef [readable BUDGET_COMPACTOR_LEF]
} else {
  foreach memory {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $lef_dir/$memory.lef
  }
}

# NETLISTS
if {$level in {probe_tile flat}} {
  read_verilog [readable BUDGET_TILE_NETLIST]
}
if {$level in {compactor flat}} {
  read_verilog [readable BUDGET_COMPACTOR_NETLIST]
}
if {$level in {aim_slice flat}} {
  read_verilog [readable BUDGET_TOP_NETLIST]
}
# Flat, the hierarchy is kept, so that paths can pass through the
# partitions' pins.
if {$level eq "flat"} {
  link_design -hier aim_slice
} else {
  link_design $level
}

# PARASITICS
# Flat, each partition's SPEF is read under every instance of it.
set spef_name [dict get {probe_tile BUDGET_TILE_SPEF compactor BUDGET_COMPACTOR_SPEF aim_slice BUDGET_TOP_SPEF flat BUDGET_TOP_SPEF} $level]
set own_spef [readable $spef_name]
if {$level eq "flat"} {
  set tile_spef [readable BUDGET_TILE_SPEF]
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_spef -path $tile $tile_spef
  }
  read_spef -path u_compactor [readable BUDGET_COMPACTOR_SPEF]
}
read_spef $own_spef

# CONSTRAINTS
# The clocks are propagated and budgets count from the mean clock arrival,
# as at sign-off. The SDC's set_load reaches the port nets only once their
# SPEF is read again.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_ROLE) $corner
read_sdc [readable BUDGET_SDC]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $own_spef

# The partitions' memories have a typical view only. Flat, they take the
# doubled derate of the partitions' own constraints.
if {$level eq "flat"} {
  set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# GROUPS OF THIS LEVEL
# Each entry is a partition, its instances and its groups. A partition alone
# is its own top, with no instance.
switch $level {
  probe_tile { set levels [list probe_tile {{}} $tile_groups] }
  compactor  { set levels [list compactor {{}} $compactor_groups] }
  default {
    set levels [list \
      probe_tile {u_tile0 u_tile1 u_tile2 u_tile3} $tile_groups \
      compactor {u_compactor} $compactor_groups \
      aim_slice {{}} $top_groups]
  }
}

# WORST SLACK OF A GROUP
# A level's own port starts or ends its paths. A pin of an instance is
# passed through, except where an input of a partition's timing view is
# the path's end. A path through a memory is marked, since the memories'
# views are typical only.
proc worst_path {delay objects on_instance} {
  set selections {}
  foreach object $objects {
    set direction [get_property $object direction]
    if {!$on_instance} {
      set where [expr {$direction eq "input" ? "-from" : "-to"}]
    } elseif {$::level eq "aim_slice" && $direction eq "input"} {
      set where -to
    } else {
      set where -through
    }
    dict lappend selections $where $object
  }
  set found {}
  dict for {where selected} $selections {
    foreach path_end [find_timing_paths -path_delay $delay $where $selected \
                        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      set path [$path_end path]
      set memory no
      foreach pin [$path pins] {
        if {[string match fake* [get_property [$pin instance] ref_name]]} {
          set memory yes
        }
      }
      set start [get_full_name [[$path start_path] pin]]
      lappend found [list [expr {[$path_end slack] * 1e12}] $start [get_full_name [$path_end pin]] $memory]
    }
  }
  if {![llength $found]} {
    return {}
  }
  return [lindex [lsort -real -index 0 $found] 0]
}

# GROUPS AND THEIR PINS
# Every group must match before any path is timed.
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
set selected {}
foreach {partition instances groups} $levels {
  foreach {group patterns} $groups {
    set pins {}
    foreach instance $instances {
      foreach pattern $patterns {
        if {$instance eq ""} {
          set name $pattern
          set matched [get_ports -quiet $pattern]
        } else {
          set name $instance/$pattern
          set matched [get_pins -quiet $name]
        }
        if {![llength $matched]} {
          puts "BUDGET SLACK ERROR $partition group $group: $name matches no pin"
          exit 2
        }
        lappend pins {*}$matched
      }
    }
    lappend selected [list $partition $group [expr {[lindex $instances 0] ne ""}] $pins]
  }
}

# ANNOTATION
# A driver may lack parasitics only where nothing loads its net. Flat, a
# net that crosses a partition's edge is timed whole only if the timer joins
# the partition's extraction to the top's at the pin. A timer that does not
# leaves the partition's side of the wire out, and every boundary path
# looks faster than it is.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "BUDGET SLACK ERROR the annotation report was not read"
  exit 2
}
if {$partial > 0} {
  puts "BUDGET SLACK ERROR $partial drivers are annotated only in part"
  exit 2
}
set bare_nets {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    puts $line
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  # An output pin on no net has no wire to annotate.
  if {$net in {{} NULL} && [llength $driver] > 0 && [get_property $driver direction] eq "output"} {
    continue
  }
  if {[llength $net] != 1 || $net eq "NULL"} {
    puts "BUDGET SLACK ERROR the annotation report names $name, whose net was not found"
    exit 2
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -filter "direction == output" [get_full_name $net]]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend bare_nets [get_full_name $net]
  }
}
if {[llength $bare_nets] > 0} {
  puts "BUDGET SLACK ERROR [llength $bare_nets] loaded nets lack parasitics, first [lrange $bare_nets 0 4]"
  exit 2
}

# TABLE
set rows {}
foreach entry $selected {
  lassign $entry partition group on_instance pins
  set worst [worst_path $delay $pins $on_instance]
  if {[llength $worst]} {
    lassign $worst slack start end memory
    set slack [format %.1f $slack]
  } else {
    lassign {untimed - - -} slack start end memory
  }
  puts [format "SLACK %s %s %s %s %s -> %s (memory %s)" $partition $group $check $slack $start $end $memory]
  lappend rows [join [list $level $partition $group $check [llength $pins] $slack $memory $start $end] \t]
}

# Worst path of the whole level, to set the groups against.
set worst {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  lappend worst [list [expr {[$path_end slack] * 1e12}] $start [get_full_name [$path_end pin]]]
}
if {![llength $worst]} {
  puts "BUDGET SLACK ERROR $level has no timed path"
  exit 2
}
puts [format "WORST %s %s %s %.1f %s -> %s" $level $corner $check {*}[lindex [lsort -real -index 0 $worst] 0]]

set out [open $table w]
puts $out [join {level partition group check pins slack_ps memory start end} \t]
puts $out [join $rows \n]
close $out
puts "BUDGET SLACK DONE $level $corner [llength $rows] groups"
exit 0
