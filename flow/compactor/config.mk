export DESIGN_NAME     = compactor
export DESIGN_NICKNAME = compactor
export PLATFORM        = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LAYOUT_COMMON := $(abspath $(LEVEL_DIR)/../common)

# INPUTS
# The netlist and constraints are handed in by the make include.
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export SDC_FILE            = $(LEVEL_SDC)

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Repair sees the slow corner for setup and the fast one for hold. The
# memories have a typical view only, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Sized for 46% of the netlist with the row credits (see the floorplan
# note). The core keeps four rows (1.08 um) off every edge, clear of the
# pins.
export DIE_AREA  = 0 0 236 202.5
export CORE_AREA = 1.08 1.08 234.92 201.42
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(LAYOUT_COMMON)/partition_pdn.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3
# The results need every M4 track of the upper east edge.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/post_place.tcl

# CLOCK TREE
# Timing is repaired in the hook, once the port budgets follow the tree.
# The tree is built from SLVT buffers. Left to choose, the tree builder took
# RVT buffers for some netlists, and those trees came out about 100 ps later,
# which the 5% derate then charges to every path from a port.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(LAYOUT_COMMON)/post_cts.tcl
export LEVEL_SDC_FILE   := $(LEVEL_SDC)
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export SKIP_REPORT_METRICS = 1
