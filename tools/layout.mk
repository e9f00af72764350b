# LAYOUT OF THE PARTITIONS
# OpenROAD-flow-scripts runs every stage with laypnr in place of openroad.
# Each level works in build/LEVEL/pnr and leaves for the others:
#   build/LEVEL/placed.def              placed layout (sign-off --early, picture)
#   build/LEVEL/placed.png              picture of the placed layout
#   build/LEVEL/final.def, final.gds    routed layout for sign-off
#   build/LEVEL/abstract/LEVEL.lef      abstract for the top level
#   build/LEVEL/abstract/LEVEL_CORNER.lib  timing views (slow, typical, fast;
#                                          LEVEL.lib is the slow one)
LAYOUT_LEVELS := probe_tile compactor
FLOW_HOME     ?= /opt/orfs/flow
LAYOUT_ROOT   := $(CURDIR)
LAYOUT_CORES  ?= 4

layout_work    = $(LAYOUT_ROOT)/build/$(1)/pnr
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base
layout_logs    = $(call layout_work,$(1))/logs/asap7/$(1)/base

# The flow takes gatesyn's netlist as it stands: 1_2_yosys.v and .sdc are
# copied in here and named old with -o, so make never runs Yosys. A changed
# netlist or SDC removes 1_synth.odb, and every stage after it is redone.
layout_flow = cd $(LAYOUT_ROOT) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(call layout_work,$(1)) \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=$(LAYOUT_CORES) \
    LEVEL_NETLIST=$(LAYOUT_ROOT)/$(SYNTH_DIR)/$(1)/synth.v \
    LEVEL_SDC=$(LAYOUT_ROOT)/constraints/$(1).sdc \
    REPAIR_SETTINGS=$(LAYOUT_ROOT)/tools/repair_settings.tcl \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*' \
    -o $(call layout_results,$(1))/1_2_yosys.v \
    -o $(call layout_results,$(1))/1_2_yosys.sdc

define layout_inputs
	@mkdir -p $(call layout_results,$(1)) $(call layout_logs,$(1))
	@for pair in "$(SYNTH_DIR)/$(1)/synth.v 1_2_yosys.v" "constraints/$(1).sdc 1_2_yosys.sdc"; do \
	  set -- $$pair; \
	  if ! cmp -s $$1 $(call layout_results,$(1))/$$2; then \
	    cp $$1 $(call layout_results,$(1))/$$2; \
	    rm -f $(call layout_results,$(1))/1_synth.odb; \
	  fi; \
	done
endef

# Constraints that match nothing are only warnings to the tool, so the logs
# are searched for them and the target fails.
define layout_sdc_check
	@if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' \
	    $(call layout_logs,$(1))/1_*.log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; \
	fi
endef

.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
        $(addprefix abstract-,$(LAYOUT_LEVELS)) $(addprefix picture-,$(LAYOUT_LEVELS)) \
        $(addprefix flow-,$(LAYOUT_LEVELS)) $(addprefix final-,$(LAYOUT_LEVELS))

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%: $(SYNTH_DIR)/%/synth.v
	$(call layout_inputs,$*)
	$(call layout_flow,$*) floorplan
	$(call layout_sdc_check,$*)

# Through detailed placement. The last stage's hook checks constraints,
# macros, supplies and legality, and fails the target on any fault.
$(addprefix place-,$(LAYOUT_LEVELS)): place-%: $(SYNTH_DIR)/%/synth.v
	$(call layout_inputs,$*)
	$(call layout_flow,$*) place
	$(call layout_sdc_check,$*)
	ODB_FILE=$(call layout_results,$*)/3_place.odb DEF_FILE=$(LAYOUT_ROOT)/build/$*/placed.def \
	  /usr/local/bin/laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl > $(call layout_logs,$*)/3_write_def.log
	@grep -h -E '^(worst slack|tns|Design area|Function)|FLW-040' $(call layout_logs,$*)/3_5_place_dp.log

# Picture by OpenROAD itself, which reads the DEF but not laypnr's database;
# PICTURE=final draws the routed layout.
PICTURE ?= placed

$(addprefix picture-,$(LAYOUT_LEVELS)): picture-%:
	cd $(LAYOUT_ROOT)/build/$* && QT_QPA_PLATFORM=offscreen \
	  LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef" \
	  DEF=$(PICTURE).def IMAGE=$(PICTURE)_full.png openroad -no_splash -exit $(LAYOUT_ROOT)/flow/common/picture.tcl
	convert $(LAYOUT_ROOT)/build/$*/$(PICTURE)_full.png -resize 500x -colors 8 $(LAYOUT_ROOT)/build/$*/$(PICTURE).png

# ABSTRACTS
# Written from the latest stage that is not older than the placement, so the
# top can start from the placed partition and move to the routed one without
# a change of path. Each corner's timing view comes from a session of its
# own, because with several corners loaded every view takes the slow
# clock-to-output. LEVEL.lib is the slow one.
abstract_corners := WC:slow TC:typical BC:fast

$(addprefix abstract-,$(LAYOUT_LEVELS)): abstract-%:
	@mkdir -p $(LAYOUT_ROOT)/build/$*/abstract
	results=$(call layout_results,$*); \
	source=$$(for stem in 6_final 5_route 4_cts 3_place; do \
	  [ -f $$results/$$stem.odb ] && [ ! $$results/$$stem.odb -ot $$results/3_place.odb ] \
	    && { echo $$stem; break; }; done); \
	  [ -n "$$source" ] || { echo "$*: no placed layout"; exit 1; }; \
	  for pair in $(abstract_corners); do \
	    rm -f $$results/$*_$${pair##*:}.lib; \
	    $(call layout_flow,$*) CORNERS= CORNER=$${pair%%:*} ABSTRACT_SOURCE=$$source \
	      ABSTRACT_VIEW=$${pair##*:} RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_$${pair##*:} run; \
	    cp $$results/$*_$${pair##*:}.lib $(LAYOUT_ROOT)/build/$*/abstract/ || exit 1; \
	  done
	cp $(call layout_results,$*)/$*.lef $(LAYOUT_ROOT)/build/$*/abstract/$*.lef
	cp $(LAYOUT_ROOT)/build/$*/abstract/$*_slow.lib $(LAYOUT_ROOT)/build/$*/abstract/$*.lib

# ROUTED LAYOUT
# Clock tree, routing, fill, the final report and the GDS merge. Sign-off
# reads build/LEVEL/final.def and final.gds.
$(addprefix final-,$(LAYOUT_LEVELS)): final-%: place-%
	$(call layout_flow,$*) finish
	cp $(call layout_results,$*)/6_final.def $(LAYOUT_ROOT)/build/$*/final.def
	cp $(call layout_results,$*)/6_final.gds $(LAYOUT_ROOT)/build/$*/final.gds

$(foreach level,$(LAYOUT_LEVELS),build/$(level)/final.def build/$(level)/final.gds): build/%: \
  final-$$(firstword $$(subst /, ,$$*))

# SIGNED-OFF PROBE TILE
# The routed layout and then its abstract, which the top level reads
.PHONY: signed-probe_tile
signed-probe_tile: final-probe_tile
	$(MAKE) --no-print-directory abstract-probe_tile

# RESTART FROM A STAGE
# For example: make flow-probe_tile FLOW_TARGET='do-3_5_place_dp do-3_place'
$(addprefix flow-,$(LAYOUT_LEVELS)): flow-%:
	$(call layout_inputs,$*)
	$(call layout_flow,$*) $(FLOW_TARGET)
