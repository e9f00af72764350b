# MODE
# The layout flow reads this file without a mode. scan_en then stays free, so
# shift paths are timed at the functional periods and get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# REGISTER-PORT CLOCK
set reg_period [expr {$mode eq "shift" ? 10000 : 5000}]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so only the data paths of the scan muxes are timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# STEPPING
# Stepping B raises the ingest input delay to 450 ps and the results' output
# delay to 550 ps.
set ingest_delay 400
set result_delay 450
if {[info exists ::env(STEPPING)] && $::env(STEPPING) eq "B"} {
  set ingest_delay 450
  set result_delay 550
}

# INGEST
set ingest_inputs [get_ports {in_*_tdata* in_*_tkeep* in_*_tlast in_*_tvalid}]
set_input_delay {*}$core_outside -max $ingest_delay $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {in_*_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_*_tready}]

# RESULTS
set result_outputs [get_ports {out_*_tdata* out_*_tkeep* out_*_tlast out_*_tvalid}]
set_output_delay {*}$core_outside -max $result_delay $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 450 [get_ports {out_*_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {out_*_tready}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN
# Chains 0 to 22 shift on core_clk and chain 23 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 400 [get_ports {scan_in[23]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_outside -max 400 [get_ports {scan_out[23]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[23]}]
set_input_delay {*}$core_outside -max 200 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 200 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
# The layout flow leaves scan_en free so that the chains get hold repair.
# scan_en changes only while both clocks run at the shift period, so the
# flow bounds it by that period instead of timing it at 1 GHz, where its
# wire to the far tiles asked for a repair that serves no mode.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# RESET INPUTS
# Both resets are asynchronous and enter through two-flop synchronizers. Their
# delay is bounded by one core period so that the reset length holds for every register.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# A zero input delay names the clock of each synchronizer that a reset feeds,
# so its first stage is not left unconstrained. The bound above still holds.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk -add_delay [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Hold means nothing for an asynchronous input that the synchronizer samples.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# REGISTER-PORT CROSSING
# The request and acknowledge cross through two-flop synchronizers, and the held
# address, data and read data are taken only once the synchronized handshake has
# settled. One core period bounds every such path, so that no word is skewed past a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clocks have no fixed phase, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
