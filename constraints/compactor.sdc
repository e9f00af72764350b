# MODE
# The layout flow reads this file without a mode. scan_en then stays free, so
# shift paths are timed at the functional period and get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so only the data paths of the scan muxes are timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n surv_* order_* out_*_tready scan_en scan_in*}]
set_load 4 [all_outputs]
# The result outputs' buffers stand by the value and offset registers, up to
# 160 um inside the pins, and with the top's repeater and channel wire on
# the pin their slew reached 0.37 to 0.40 ns against the slice's 0.32 ns
# (aim_slice route 14 and its repair). They are held to
# 0.2 ns here, which leaves the top's load its share of the limit.
set_max_transition 200 [get_ports {out_*_tdata* out_*_tkeep* out_*_tlast out_*_tvalid}]
# The timing views are written with TIMING_VIEW set, because a driving cell on
# the clock port would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SURVIVORS AND ROW ORDER
set_input_delay {*}$outside -max 670 [get_ports {surv_* order_*}]
set_input_delay {*}$outside -min 0 [get_ports {surv_* order_*}]

# CREDITS AND STATUS
set_output_delay {*}$outside -max 670 [get_ports {credit_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {credit_* stat_*}]

# RESULTS
# Set by stepping B's 550 ps at the notch edge plus 110 ps of top-level route,
# which equals stepping A's 450 ps plus the route south.
set result_outputs [get_ports {out_*_tdata* out_*_tkeep* out_*_tlast out_*_tvalid}]
set_output_delay {*}$outside -max 660 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 660 [get_ports out_*_tready]
set_input_delay {*}$outside -min 0 [get_ports out_*_tready]

# RESET
set_input_delay {*}$outside -max 670 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# SCAN
set_input_delay {*}$outside -max 670 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 670 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
