# PORT GROUPS
# name, clock, ports
set port_groups {
  ingest_value    core_clk {in_val_tdata*}
  ingest_offset   core_clk {in_off_tdata*}
  ingest_control  core_clk {in_*_tvalid in_*_tlast in_*_tkeep*}
  ingest_ready    core_clk {in_*_tready}
  result_value    core_clk {out_val_tdata*}
  result_offset   core_clk {out_off_tdata*}
  result_control  core_clk {out_*_tvalid out_*_tlast out_*_tkeep*}
  result_ready    core_clk {out_*_tready}
  register_input  reg_clk  {reg_req reg_write reg_addr* reg_wdata*}
  register_output reg_clk  {reg_ack reg_rdata*}
  scan_input      core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[22]}
  scan_output     core_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[22]}
  scan_enable     core_clk {scan_en}
}

# CONSTRAINTS
# Every group is timed against its clock's edge at the slice's clock pin,
# with no outside delay, so that a slack differs between the two sessions
# only where the model's port timing differs from the layout's. Inputs get
# a fixed transition rather than a driving cell, because the model lumps
# each input's wire into its pin capacitance, which slows a driver more
# than the wire itself does. scan_en stays free, as in the layout mode that
# the models are written in.
proc constrain_ports {groups} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
  foreach {name clock patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs] > 0} {
      set_input_delay 0 -clock $clock $inputs
      set_input_transition 20 $inputs
    }
    if {[llength $outputs] > 0} {
      set_output_delay 0 -clock $clock $outputs
      set_load 4 $outputs
    }
  }
}

# The worst slack of each group and check, one line each
proc port_slacks {groups} {
  set rows {}
  foreach {name clock patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "group $name matches no port"
    }
    set direction [get_property [lindex $ports 0] direction]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
      }
      if {[llength $ends] == 0} {
        error "group $name has no $check path"
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      set slack [get_property $worst slack]
      set point [get_full_name [get_property $worst [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      lappend rows [list $name $check [format %.1f $slack] $point]
    }
  }
  return $rows
}
