export DESIGN_NAME     = aim_slice
export DESIGN_NICKNAME ?= aim_slice
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LAYOUT_COMMON := $(abspath $(TOP_FLOW_DIR)/../common)

# INPUTS
# The netlist, constraints and partition views are handed in by the make include
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)
export ADDITIONAL_LEFS     = $(PARTITION_LEFS)
export ADDITIONAL_LIBS     = $(PARTITION_LIBS)
export ADDITIONAL_GDS      = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY     = fake.*

# LIBRARIES
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
# Each corner takes the partitions' own view of it, so hold at the fast
# corner sees their fast clock-to-output.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(or $(PARTITION_FAST_LIBS),$(PARTITION_LIBS))

# FLOORPLAN
# The die is an L: the bounding box less the memory controller's notch in
# the northeast. Its size and the partitions' places follow from the sizes
# of the partitions' abstracts and the channel widths. The core keeps 1.08
# um (four rows) inside every edge.
outline = $(if $(1),$(shell python3 $(TOP_FLOW_DIR)/outline.py --lefs "$(PARTITION_LEFS)" $(1)))
export DIE_AREA        := $(call outline,die)
export CORE_AREA       := $(call outline,core)
export PARTITION_SLOTS := $(call outline,slots)
export LOGIC_REGIONS   := $(call outline,regions)
export CHANNEL_KEEPOUTS := $(call outline,keepouts)
export TOP_FLOW_DIR

export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export RESULT_EDGE        ?= south
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/post_pdn.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# PLACEMENT
# At a target density of 0.60 the placement on the compactor's new views
# left 24,900 tracks of overflow on the global route, at the west strip's
# north end and at the compactor's east survivor pins, and detailed routing
# stalled near 500 violations. At 0.55 the same netlist left 5,445 and
# routed clean.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/result_repeaters.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_place.tcl

# CLOCK TREE
# The partitions' views carry their own insertion delay, which the tree
# builder balances against. Timing is repaired in the hook, once the port
# budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL      = $(LAYOUT_COMMON)/post_cts.tcl
export LEVEL_SDC_FILE   := $(TOP_SDC)
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The top crosses partitions on M6 and M7 only. Their abstracts block M1 to M5.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25

# The global route overflows at the notch corner and below it (see the
# routing record). It goes on with the overflow, and detailed routing stops
# after 20 passes, so that the first pass reaches GDS where it can and
# sign-off lists every miss.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20
# The repair after global routing buffered against crosstalk on the long
# wires over the partitions and raised utilization from 59 to 72%, where
# legalization failed (DPL-0036). Setup is repaired once the tree is built.
export SKIP_INCREMENTAL_REPAIR = 1

export SKIP_REPORT_METRICS = 1
