source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# Read afresh rather than from the flow's copy, which names the slow
# library in its driving cells. TIMING_VIEW leaves the clock port without a
# driving cell, which would otherwise be counted into every arc. Once the
# tree exists, the port budgets count from its mean arrival.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VIEWS
# The model already holds the tree's latency, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_VIEW).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
