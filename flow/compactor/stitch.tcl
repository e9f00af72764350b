# The compactor's scan pins face north, so every chain starts and ends there.
source $::env(LAYOUT_COMMON)/scan.tcl
scan_stitch_chains core_clk {0 1 2 3} north
