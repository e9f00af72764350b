# WIRE ESTIMATES
# The platform's signal value is that of M2 and M3. The top's nets between
# its units cross the partitions on M6 and M7 and run along the channels on
# M4 and M5, so estimates take those layers' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
