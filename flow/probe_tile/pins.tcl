# Every signal pin is on the south edge. The upper tiles are placed R0 with
# these pins facing the channel above the compactor, and the lower tiles MX,
# which turns the same edge north toward the strip below the notch.

source $::env(LAYOUT_COMMON)/pin_groups.tcl

# SURVIVORS
# Pipe 0 sits west and pipe 1 east, each above its own staging pins on the
# compactor.
pin_group bottom 5 12 [concat {surv_valid[0] surv_hit[0] surv_last[0]} [bits surv_key 0 63]]
pin_group bottom 91 98 [concat {surv_valid[1] surv_hit[1] surv_last[1]} [bits surv_key 64 127]]

# DEALT ELEMENTS
# Lanes 0 to 3 west of the clock, lanes 4 to 7 east of it
pin_group bottom 16.5 19 [concat [ports deal_valid*] [ports deal_first*] [ports deal_last*] [ports deal_clear*]]
pin_group bottom 19.5 38.2 [bits deal_key 0 255]
pin_group bottom 65 84 [bits deal_key 256 511]

# BUILD AND CONFIGURATION
pin_group bottom 40 48 [concat [ports build_*] [ports cfg_epoch_init*] [ports cfg_seed0*]]
pin_group bottom 54 60 [ports cfg_seed1*]

# CLOCK, RESET AND STATUS
pin_group bottom 51 52 {core_clk}
pin_group bottom 14.5 16 [concat {core_rst_n} [ports stat_*]]

# SCAN
# Chain k is stitched through the k-th quarter of the tile from the west,
# so its pins stand in that quarter.
pin_group bottom 2 3 {scan_en}
pin_group bottom 13 14 {scan_in[0] scan_out[0]}
pin_group bottom 38.5 39.5 {scan_in[1] scan_out[1]}
pin_group bottom 63.5 64.5 {scan_in[2] scan_out[2]}
pin_group bottom 89 90 {scan_in[3] scan_out[3]}
