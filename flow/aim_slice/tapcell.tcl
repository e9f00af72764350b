# TAPS
# Rows are cut 1.08 um clear of the partitions. Taps stand every 25 um,
# inside the 30 um that the well rule allows.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
