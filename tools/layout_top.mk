# LAYOUT OF THE TOP LEVEL
# OpenROAD-flow-scripts runs every stage with laypnr in place of openroad.
# aim_slice is stepping A. aim_slice_b is the same layout with the stepping-B
# result pins, for the trial global route. Each works in build/LEVEL/pnr and
# leaves build/LEVEL/placed.def and placed.png.
TOP_LAYOUTS := aim_slice aim_slice_b
TOP_ROOT    := $(CURDIR)
TOP_CORES   ?= 4

# laypnr's tree builder spends skew on setup unless -max_skew bounds it. At
# the top it left 680 ps of skew and 295 ps of hold to mend, so the tree is
# held to 5% of the period. The buffers are the partitions'.
TOP_CTS_ARGS := -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 50
FLOW_HOME   ?= /opt/orfs/flow
SYNTH_DIR   ?= build/synth
TOP_NETLIST_FILE := $(TOP_ROOT)/$(SYNTH_DIR)/aim_slice/synth.v
TOP_STUB    := $(TOP_ROOT)/build/aim_slice/stub
ASAP7_LEF   := $(FLOW_HOME)/platforms/asap7/lef

top_work    = $(TOP_ROOT)/build/$(1)/pnr
top_results = $(call top_work,$(1))/results/asap7/$(1)/base
top_logs    = $(call top_work,$(1))/logs/asap7/$(1)/base

# A partition's abstract once its layout has written one, else the
# preliminary view made from its size and the specification's ports. The
# timing view is the slow corner's, which the partition's flow names typ.
partition_view = $(firstword $(wildcard $(TOP_ROOT)/build/$(1)/abstract/$(1).$(2) \
  $(TOP_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base/$(1)_typ.$(2)) $(TOP_STUB)/$(1).$(2))
partition_views = $(call partition_view,probe_tile,$(1)) $(call partition_view,compactor,$(1))

# The fast corner's views, where both partitions have written one
partition_fast_view = $(wildcard $(TOP_ROOT)/build/$(1)/abstract/$(1)_fast.lib)
partition_fast_views = $(if $(and $(call partition_fast_view,probe_tile),$(call partition_fast_view,compactor)),\
  $(call partition_fast_view,probe_tile) $(call partition_fast_view,compactor))
partition_gds = $(wildcard $(TOP_ROOT)/build/probe_tile/final.gds $(TOP_ROOT)/build/compactor/final.gds)

top_flow = cd $(TOP_ROOT) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(call top_work,$(1)) \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=$(TOP_CORES) \
    CTS_ARGS="$(TOP_CTS_ARGS)" \
    TOP_NETLIST=$(TOP_NETLIST_FILE) \
    TOP_SDC=$(TOP_ROOT)/constraints/aim_slice.sdc \
    REPAIR_SETTINGS=$(TOP_ROOT)/tools/repair_settings.tcl \
    PARTITION_LEFS="$(call partition_views,lef)" \
    PARTITION_LIBS="$(call partition_views,lib)" \
    PARTITION_FAST_LIBS="$(call partition_fast_views)" \
    PARTITION_GDS="$(call partition_gds)" \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*' \
    -o $(call top_results,$(1))/1_2_yosys.v \
    -o $(call top_results,$(1))/1_2_yosys.sdc

# The netlist and SDC are copied in and named old, so make never runs Yosys.
# A changed input removes 1_synth.odb, and every later stage is redone.
define top_inputs
	@mkdir -p $(call top_results,$(1)) $(call top_logs,$(1))
	@for pair in "$(TOP_NETLIST_FILE) 1_2_yosys.v" "constraints/aim_slice.sdc 1_2_yosys.sdc"; do \
	  set -- $$pair; \
	  if ! cmp -s $$1 $(call top_results,$(1))/$$2; then \
	    cp $$1 $(call top_results,$(1))/$$2; \
	    rm -f $(call top_results,$(1))/1_synth.odb; \
	  fi; \
	done
endef

.PHONY: top-views $(addprefix floorplan-,$(TOP_LAYOUTS)) $(addprefix place-,$(TOP_LAYOUTS)) \
        $(addprefix placed-def-,$(TOP_LAYOUTS)) $(addprefix picture-,$(TOP_LAYOUTS)) $(addprefix picture-routed-,$(TOP_LAYOUTS)) \
        $(addprefix trial-route-,$(TOP_LAYOUTS)) $(addprefix cts-,$(TOP_LAYOUTS)) \
        $(addprefix final-,$(TOP_LAYOUTS)) \
        check-floorplan check-floorplan-bad check-floorplan-missing check-floorplan-tile-bad

# PRELIMINARY PARTITION VIEWS
$(TOP_STUB)/probe_tile.lef $(TOP_STUB)/compactor.lef &: flow/aim_slice/partition_stub.py \
    flow/probe_tile/config.mk flow/compactor/config.mk
	python3 flow/aim_slice/partition_stub.py --flow flow --out $(TOP_STUB)

top-views: $(TOP_STUB)/probe_tile.lef

# The netlist is named relative to the root here, as synthesis's own rule
# names it: under its absolute name make found no rule and kept a stale one.
$(addprefix floorplan-,$(TOP_LAYOUTS)): floorplan-%: $(SYNTH_DIR)/aim_slice/synth.v top-views
	$(call top_inputs,$*)
	$(call top_flow,$*) floorplan

$(addprefix place-,$(TOP_LAYOUTS)): place-%: $(SYNTH_DIR)/aim_slice/synth.v top-views
	$(call top_inputs,$*)
	$(call top_flow,$*) place
	$(MAKE) --no-print-directory placed-def-$*
	@grep -h -E 'GPL-1019|DPL-0009' $(call top_logs,$*)/3_*.log || true

# While the placement check fails, the database that it kept can be written
# and routed with PLACED_STAGE=3_5_place_dp-failed.
PLACED_STAGE ?= 3_place

$(addprefix placed-def-,$(TOP_LAYOUTS)): placed-def-%:
	ODB_FILE=$(call top_results,$*)/$(PLACED_STAGE).odb DEF_FILE=$(TOP_ROOT)/build/$*/placed.def \
	  /usr/local/bin/laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl > $(call top_logs,$*)/3_write_def.log

# The memories inside the partitions are drawn from the partitions' own
# layouts.
partition_def = $(firstword $(wildcard $(TOP_ROOT)/build/$(1)/final.def $(TOP_ROOT)/build/$(1)/placed.def))

$(addprefix picture-,$(TOP_LAYOUTS)): picture-%:
	cd $(TOP_ROOT)/build/$* && QT_QPA_PLATFORM=offscreen \
	  LEFS="$(check_lefs) $(call partition_views,lef)" \
	  PARTITION_DEF_PROBE_TILE=$(call partition_def,probe_tile) PARTITION_DEF_COMPACTOR=$(call partition_def,compactor) \
	  DEF=placed.def IMAGE=placed_full.png PICTURE_RESOLUTION=0.5 openroad -no_splash -exit $(TOP_ROOT)/flow/aim_slice/picture.tcl
	convert $(TOP_ROOT)/build/$*/placed_full.png -resize 600x -colors 16 $(TOP_ROOT)/build/$*/placed.png

# The routed layout with its cells and signal wires
$(addprefix picture-routed-,$(TOP_LAYOUTS)): picture-routed-%:
	cd $(TOP_ROOT)/build/$* && QT_QPA_PLATFORM=offscreen \
	  LEFS="$(check_lefs) $(call partition_views,lef)" \
	  PARTITION_DEF_PROBE_TILE=$(call partition_def,probe_tile) PARTITION_DEF_COMPACTOR=$(call partition_def,compactor) \
	  DEF=final.def IMAGE=final_full.png PICTURE_RESOLUTION=0.25 openroad -no_splash -exit $(TOP_ROOT)/flow/aim_slice/picture.tcl
	convert $(TOP_ROOT)/build/$*/final_full.png -resize 1200x -colors 64 $(TOP_ROOT)/build/$*/final.png

# TRIAL GLOBAL ROUTE
# Of either stepping's placement, timed on the routed wires at the end
$(addprefix trial-route-,$(TOP_LAYOUTS)): trial-route-%:
	mkdir -p $(TOP_ROOT)/build/$*/trial
	PLACED_ODB=$(call top_results,$*)/$(PLACED_STAGE).odb TRIAL_DIR=$(TOP_ROOT)/build/$*/trial \
	  TRIAL_SDC=$(call top_results,$*)/1_2_yosys.sdc PARTITION_LIBS="$(call partition_views,lib)" \
	  STEPPING=$(if $(filter aim_slice_b,$*),B,A) FLOW_HOME=$(FLOW_HOME) \
	  /usr/local/bin/laypnr -threads $(TOP_CORES) -exit flow/aim_slice/trial_route.tcl \
	  > $(TOP_ROOT)/build/$*/trial/trial_route.log 2>&1 \
	  || { tail -5 $(TOP_ROOT)/build/$*/trial/trial_route.log; exit 1; }
	@grep -E 'GRT-(9038|9011|9012|0018|0115)|^(worst|tns)' $(TOP_ROOT)/build/$*/trial/trial_route.log | tail -9

# CLOCK TREE, ROUTING AND GDS
# From the placement of the same netlist. Sign-off reads
# build/LEVEL/final.def and final.gds.
$(addprefix cts-,$(TOP_LAYOUTS)): cts-%:
	$(call top_flow,$*) cts

$(addprefix cts-,$(TOP_LAYOUTS)): cts-%: place-%

# While the route is dirty, the flow's final report stops on the extraction's
# faults (RCX-0577). The GDS is then merged from the final DEF all the same,
# so that sign-off can list every miss.
$(addprefix final-,$(TOP_LAYOUTS)): final-%: place-%
	$(call top_flow,$*) finish || { $(call top_flow,$*) do-gds && echo "$*: final report stopped, GDS merged from 6_final.def"; }
	cp $(call top_results,$*)/6_final.def $(TOP_ROOT)/build/$*/final.def
	cp $(call top_results,$*)/6_final.gds $(TOP_ROOT)/build/$*/final.gds

# ROUTED REPAIR
# flow/aim_slice/repair.tcl runs in laypnr on the routed stepping-A top:
# rounds of sizing and buffering on the extracted wires while setup misses,
# each legalized, routed and extracted again; a wide rule for the nets whose
# pins still break a slew or load limit and for outputs that miss setup,
# routed again, and a design repair of the nets still over a limit; a
# threshold-voltage swap on the paths that still miss setup. It leaves
# 5_route.odb and .sdc in the repair variant, which the closing ECO below
# reads. The result repeaters are dont_touch, so the repair leaves them as
# stepping B's ECO expects them.
TOP_REPAIR_MARGIN       ?= 10
TOP_REPAIR_HOLD         ?= 5
# Most rounds of sizing and buffering on the routed wires
TOP_REPAIR_ROUNDS       ?= 3
# Widths of the rules for nets over a slew or load limit and for late
# outputs, in least widths, one round each while nets stay over; the nets
# still over then get a design repair with this margin in percent
TOP_REPAIR_WIDE_FACTORS ?= 3
TOP_REPAIR_SLEW_MARGIN  ?= 20
# Slew limit that the repair holds every pin to, in ps, under the 320 ps
# that sign-off checks
TOP_REPAIR_SLEW_LIMIT   ?= 300
# laypnr's extraction refuses a layout with shorts unless told to keep it.
TOP_REPAIR_EXTRACT_ARGS ?= -allow_connection_faults
top_repair_results = $(call top_work,aim_slice)/results/asap7/aim_slice/repair
top_repair_logs    = $(call top_work,aim_slice)/logs/asap7/aim_slice/repair
top_repair_flow    = $(call top_flow,aim_slice) FLOW_VARIANT=repair

.PHONY: repair-aim_slice
repair-aim_slice: final-aim_slice
	mkdir -p $(top_repair_results) $(top_repair_logs)
	$(top_repair_flow) REPAIR_START=$(call top_results,aim_slice)/6_final.odb REPAIR_OUT=$(top_repair_results) \
	  REPAIR_SETUP_MARGIN=$(TOP_REPAIR_MARGIN) REPAIR_HOLD_MARGIN=$(TOP_REPAIR_HOLD) \
	  REPAIR_ROUNDS=$(TOP_REPAIR_ROUNDS) REPAIR_WIDE_FACTORS="$(TOP_REPAIR_WIDE_FACTORS)" \
	  REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) REPAIR_SLEW_LIMIT=$(TOP_REPAIR_SLEW_LIMIT) REPAIR_EXTRACT_ARGS="$(TOP_REPAIR_EXTRACT_ARGS)" \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/aim_slice/repair.tcl RUN_LOG_NAME_STEM=5_4_repair run > /dev/null
	grep -E 'FLW-016[2-8]|^(worst slack|tns)|^(Before|After) the (repair|wide rule)' $(top_repair_logs)/5_4_repair.log
	! grep -E '^\[ERROR|^Error' $(top_repair_logs)/5_4_repair.log
	test -f $(top_repair_results)/5_route.odb

# CLOSING ECO
# flow/aim_slice/close.tcl runs in laypnr on the repaired database: the
# registers at both ends of the paths within TOP_CLOSE_MARGIN ps of setup
# take their SLVT twins, with no cell moved and no wire changed, and any
# that would then leave less than TOP_CLOSE_HOLD ps of hold returns to its
# old cell. The buffers on paths into a partition's input within
# TOP_CLOSE_PARTITION_MARGIN ps are then resized and their nets routed
# again. It leaves 5_route.odb and .sdc in the close variant, on which
# the flow's finish and GDS merge run. The repaired database is made by
# repair-aim_slice when it is missing, so that a clean checkout rebuilds it.
TOP_CLOSE_MARGIN ?= 20
TOP_CLOSE_HOLD   ?= 5
# Setup slack in ps below which the buffers on a path into a partition's
# input are resized, for the difference between its view and flat timing
TOP_CLOSE_PARTITION_MARGIN ?= 15
top_close_results = $(call top_work,aim_slice)/results/asap7/aim_slice/close
top_close_logs    = $(call top_work,aim_slice)/logs/asap7/aim_slice/close
top_close_flow    = $(call top_flow,aim_slice) FLOW_VARIANT=close

$(top_repair_results)/5_route.odb:
	$(MAKE) --no-print-directory repair-aim_slice

.PHONY: close-aim_slice
close-aim_slice: $(top_repair_results)/5_route.odb
	mkdir -p $(top_close_results) $(top_close_logs)
	$(top_close_flow) CLOSE_START=$(top_repair_results)/5_route.odb CLOSE_OUT=$(top_close_results) \
	  CLOSE_SETUP_MARGIN=$(TOP_CLOSE_MARGIN) CLOSE_HOLD_MARGIN=$(TOP_CLOSE_HOLD) \
	  CLOSE_PARTITION_MARGIN=$(TOP_CLOSE_PARTITION_MARGIN) \
	  CLOSE_EXTRACT_ARGS="$(TOP_REPAIR_EXTRACT_ARGS)" \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/aim_slice/close.tcl RUN_LOG_NAME_STEM=5_5_close run > /dev/null
	grep -E 'FLW-017[012]|^Partition input|^(worst slack|tns)|^(Before|After) the (swap|partition inputs)' $(top_close_logs)/5_5_close.log
	! grep -E '^\[ERROR|^Error' $(top_close_logs)/5_5_close.log
	test -f $(top_close_results)/5_route.odb
	$(top_close_flow) do-finish do-gds || { $(top_close_flow) do-gds && echo "aim_slice: final report stopped, GDS merged from 6_final.def"; }
	cp $(top_close_results)/6_final.def $(TOP_ROOT)/build/aim_slice/final.def
	cp $(top_close_results)/6_final.gds $(TOP_ROOT)/build/aim_slice/final.gds

build/aim_slice/final.def build/aim_slice/final.gds: close-aim_slice

# FLOORPLAN AND SCAN CHECKS
# One OpenROAD session a level, each on its placed DEF and flow settings
check_lefs = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram7_64x256.lef

check_level = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(check_lefs) $(3)" \
  CHECK_CONFIG_DIR=$(TOP_ROOT)/flow CHECK_RESULT_EDGE=$(4) \
  openroad -no_splash -exit checks/floorplan.tcl

check-floorplan:
	$(call check_level,probe_tile,build/probe_tile/placed.def,,)
	$(call check_level,compactor,build/compactor/placed.def,,)
	$(call check_level,aim_slice,build/aim_slice/placed.def,$(call partition_views,lef),south)
	$(call check_level,aim_slice,build/aim_slice_b/placed.def,$(call partition_views,lef),notch)

# Both must fail: these targets exit non-zero when the check works. The
# first gives a floorplan with a fault of each kind, the second a DEF that
# does not exist.
check-floorplan-bad: top-views
	mkdir -p build/aim_slice/bad
	CASE_LEFS="$(call partition_views,lef)" CASE_DEF=build/aim_slice/bad/bad.def \
	  tclsh tests/cases/floorplan_bad/make_bad.tcl
	$(call check_level,aim_slice,build/aim_slice/bad/bad.def,$(call partition_views,lef),south)

check-floorplan-missing: top-views
	$(call check_level,aim_slice,build/aim_slice/bad/missing.def,$(call partition_views,lef),south)

# The placed probe tile with a signal pin off its edge and a table turned
# R180; it must fail too.
check-floorplan-tile-bad: build/probe_tile/placed.def
	mkdir -p build/probe_tile/bad
	CASE_SOURCE=build/probe_tile/placed.def CASE_DEF=build/probe_tile/bad/bad.def \
	  tclsh tests/cases/floorplan_bad/make_bad_tile.tcl
	$(call check_level,probe_tile,build/probe_tile/bad/bad.def,,)
