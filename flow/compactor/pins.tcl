source $::env(LAYOUT_COMMON)/pin_groups.tcl

# NORTH EDGE
# Pipes 0 to 3 arrive from the tiles above, pipes 1 to 3 under their tiles'
# own survivor pins. Row order and credits face the dealer at the west end.
# Nothing stands over the west column of memories, where only M5 reaches
# down, so the pins of pipe 0 and those toward the dealer start east of it.
pin_group top 36 43 [concat {surv_valid[0] surv_hit[0] surv_last[0]} [bits surv_key 0 63]]
pin_group top 97 104 [concat {surv_valid[1] surv_hit[1] surv_last[1]} [bits surv_key 64 127]]
pin_group top 126 133 [concat {surv_valid[2] surv_hit[2] surv_last[2]} [bits surv_key 128 191]]
pin_group top 218 225 [concat {surv_valid[3] surv_hit[3] surv_last[3]} [bits surv_key 192 255]]
pin_group top 44.5 56.5 [concat [ports order_*] [ports credit_*]]
pin_group top 57 59 [concat {core_rst_n scan_en} [ports stat_*]]

# The clock enters at the notch corner, north-east of the compactor.
pin_group top 232 233 {core_clk}

# SCAN
# Chain k runs through the k-th quarter from the west.
pin_group top 60 61 {scan_in[0] scan_out[0]}
pin_group top 88 89 {scan_in[1] scan_out[1]}
pin_group top 147 148 {scan_in[2] scan_out[2]}
pin_group top 206 207 {scan_in[3] scan_out[3]}

# EAST EDGE
# Staging memories of pipes 6 and 7 stand along the lower half, so every pin
# is in the upper half: the survivors of pipes 4 to 7 from the lower tiles,
# then the results up to the top, where the notch's vertical edge lies 8 um
# away. The results take every M4 track there.
set survivors {}
for {set pipe 4} {$pipe < 8} {incr pipe} {
  lappend survivors "surv_valid\[$pipe\]" "surv_hit\[$pipe\]" "surv_last\[$pipe\]"
  lappend survivors {*}[bits surv_key [expr {64 * $pipe}] [expr {64 * $pipe + 63}]]
}
pin_group right 98 125 $survivors

foreach {stream from to} {off 127 161 val 162 196} {
  pin_group right $from $to [concat [ports out_${stream}_tdata*] [ports out_${stream}_tkeep*] \
    "out_${stream}_tlast" "out_${stream}_tvalid" "out_${stream}_tready"]
}
