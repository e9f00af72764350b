export DESIGN_NAME     = probe_tile
export DESIGN_NICKNAME = probe_tile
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
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair sees the slow corner for setup and the fast one for hold. The
# memories have a typical view only, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Sized for 54% from the present synthesis (see the floorplan note). The
# core keeps four rows (1.08 um) off every edge, clear of the pins.
export DIE_AREA  = 0 0 102.6 113.7
export CORE_AREA = 1.08 1.08 101.52 112.62
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(LAYOUT_COMMON)/partition_pdn.tcl
# M5 straps every 2.7 um: at 5.4 um the rails between them dropped 1.03%
# among the dense cells in front of pipe 0's tables.
export PARTITION_STRAP_PITCH = 2.7

# PINS
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3

# PLACEMENT
# At 0.60 the port buffers and input registers crowded the south edge, and
# global routing overflowed there on M2 and M4.
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_COMMON)/post_place.tcl

# CLOCK TREE
# Timing is repaired in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(LAYOUT_COMMON)/post_cts.tcl
export LEVEL_SDC_FILE   := $(LEVEL_SDC)
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export SKIP_REPORT_METRICS = 1
