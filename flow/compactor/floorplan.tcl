source $::env(LAYOUT_COMMON)/scan.tcl
scan_swap_flops
