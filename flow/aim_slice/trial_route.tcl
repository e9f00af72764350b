read_db $::env(PLACED_ODB)

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTE
# Overflow is allowed, so that the congestion report shows where the wires
# crowd instead of stopping at the first failure.
pin_access
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt -verbose

write_db $::env(TRIAL_DIR)/trial_route.odb

# TIMING ON THE ROUTED WIRES
# Slow corner, with the layer of every routed segment, so that the figures
# show what the placement's single wire value made of the long top wires
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach view $::env(PARTITION_LIBS) {
  read_liberty $view
}
read_sdc $::env(TRIAL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
puts "Function, scan_en low, global route parasitics:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} \
  > $::env(TRIAL_DIR)/route_setup_paths.rpt
