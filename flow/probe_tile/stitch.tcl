# The tile's pins face east, so the chains are cut into bands from south to
# north and every chain starts and ends at the east edge.
source $::env(LAYOUT_COMMON)/scan.tcl
scan_stitch_chains core_clk {0 1 2 3} east
