# Every signal pin is on the east edge, on M4. The tiles of a pair face each
# other across the channel between them: the west tile of each pair is
# placed R0 or MX and the east one MY or R180.

source $::env(LAYOUT_COMMON)/pin_groups.tcl

# SURVIVORS
# Both pipes leave at the south-east corner, toward the compactor.
set survivors [concat \
  {surv_valid[0] surv_hit[0] surv_last[0]} [bits surv_key 0 63] \
  {surv_valid[1] surv_hit[1] surv_last[1]} [bits surv_key 64 127]]

# CONTROL AND LANES 0 TO 3
set lower [concat \
  {scan_en scan_in[0] scan_out[0] core_rst_n stat_busy stat_fail} [bits stat_keys 0 7] \
  [bits deal_valid 0 15] [bits deal_first 0 7] [bits deal_last 0 7] [bits deal_clear 0 1] \
  [bits deal_key 0 255]]

# BUILD, CONFIGURATION AND CLOCK
set middle [concat \
  {scan_in[1] scan_out[1] build_start} [bits build_valid 0 7] [bits cfg_epoch_init 0 15] \
  [bits cfg_seed0 0 63] {core_clk} [bits cfg_seed1 0 63] {scan_in[2] scan_out[2]}]

# LANES 4 TO 7
set upper [concat [bits deal_key 256 511] {scan_in[3] scan_out[3]}]

set order [concat $survivors $lower $middle $upper]
set signals {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
if {[lsort $signals] ne [lsort -unique $order]} {
  utl::error FLW 213 "The pin order holds [llength $order] names for [llength $signals] signal ports."
}

# One pin every 0.1275 um from y = 2 um, which spreads the 854 pins over the
# whole edge and leaves at least one free M4 track between neighbours.
pin_column right 2.0 0.1275 $order
