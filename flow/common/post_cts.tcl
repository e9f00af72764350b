# PORT BUDGETS AFTER THE TREE
# The constraints count port delays from the mean clock arrival once the
# tree is built, so they are read again before timing is repaired. Read as
# they were at placement, they charge the tree's insertion delay (270 to
# 300 ps) to every path through a port.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
source $::env(LAYOUT_COMMON)/port_buffers.tcl
buffer_bare_ports
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
