# The compactor's scan pins face north, so every chain starts and ends there.
source $::env(LAYOUT_COMMON)/scan.tcl
scan_stitch_chains core_clk {0 1 2 3} north

# PLACEMENT MARGIN ON PORTS
# After the tree, registers far from the ports are clocked 40 ps after the
# mean arrival that the port budgets count from, and the routed compactor
# missed by 60 ps from its result registers, which the packer had pulled
# 130 um from the east edge. For this global placement only, every port
# gets 100 ps less, so that placement keeps port registers at their pins.
# The stage after it reads the constraints again unchanged.
set_input_delay -clock core_clk -max 770 -add_delay [all_inputs -no_clocks]
set_output_delay -clock core_clk -max 770 -add_delay [all_outputs]
