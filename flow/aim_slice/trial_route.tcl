read_db $::env(PLACED_ODB)

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTE
# Overflow is allowed, so that the congestion report shows where the
# stepping-B result wires crowd instead of stopping at the first failure.
pin_access
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt -verbose

write_db $::env(TRIAL_DIR)/trial_route.odb
