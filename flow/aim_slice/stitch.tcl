# FIRST PLACEMENT
# Every top-level pin is fixed before placement, so the flow skips its
# placement without pins. The chains are stitched by location, so one is
# run here first.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# CHAINS
# Three chains of core_clk and one of reg_clk. Their pins stand on the
# north edge, so each chain leaves and returns from there. The flops of
# each clock gate stay together in a chain.
source $::env(LAYOUT_COMMON)/scan.tcl
scan_stitch_chains core_clk {20 21 22} north *first_stage* 1
scan_stitch_chains reg_clk {23} north *first_stage* 1
