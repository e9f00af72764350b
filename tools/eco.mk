# STEPPING-B ECO
# flow/aim_slice_b/eco.tcl runs in laypnr on the routed, repaired and closed
# stepping-A top and leaves 5_route.odb and .sdc, the top's SPEF and its own
# list of frozen exceptions in the eco variant of the aim_slice_b layout.
# The flow's finish and GDS merge then run on that variant; while the route
# is dirty the final report stops on the extraction's faults, and the GDS is
# merged from the final DEF all the same. Sign-off reads
# build/aim_slice_b/final.def and final.gds, and its configuration includes
# build/aim_slice_b/frozen.toml, which each ECO run writes again from the
# database that it started from.
ECO_CORES   ?= 4
# Setup slack in ps below which the ECO repairs an ingest path, whose
# input delay stepping B raises from 400 to 450 ps
ECO_INGEST_MARGIN ?= 25
# Width in um of the strip inside the notch's edge whose wires are routed
# again with the new pins
ECO_PIN_STRIP ?= 1.0
ECO_VARIANT := eco
final_variant_aim_slice_b := $(ECO_VARIANT)
ECO_START   ?= $(call top_work,aim_slice)/results/asap7/aim_slice/close/6_final.odb
eco_results  = $(call top_work,aim_slice_b)/results/asap7/aim_slice_b/$(ECO_VARIANT)
eco_logs     = $(call top_work,aim_slice_b)/logs/asap7/aim_slice_b/$(ECO_VARIANT)

# One ECO run: start database, output folder
eco_run = mkdir -p $(2) && \
  ECO_START=$(1) ECO_OUT=$(2) ECO_SDC=constraints/aim_slice_b.sdc ECO_INGEST_MARGIN=$(ECO_INGEST_MARGIN) ECO_PIN_STRIP=$(ECO_PIN_STRIP) \
  PARTITION_LIBS="$(call partition_views,lib)" FLOW_HOME=$(FLOW_HOME) \
  /usr/local/bin/laypnr -threads $(ECO_CORES) -exit flow/aim_slice_b/eco.tcl > $(2)/eco.log 2>&1 \
  || { tail -5 $(2)/eco.log; exit 1; }; \
  grep -E 'FLW-03(0[6-9]|1[0-5])|GRT-(9011|9012|9014)' $(2)/eco.log

.PHONY: eco-aim_slice_b eco-trial

# The stepping-A top is built by its own stages, partitions first, when its
# closed database is missing, so that a clean checkout rebuilds it.
$(ECO_START):
	$(MAKE) --no-print-directory signed-probe_tile signed-compactor
	$(MAKE) --no-print-directory close-aim_slice

eco-aim_slice_b: TOP_CORES = $(ECO_CORES)
# The last run's exceptions are removed first, so that sign-off can never
# read a list that this database did not give.
eco-aim_slice_b: $(ECO_START)
	rm -f build/aim_slice_b/frozen.toml $(eco_results)/frozen.toml
	$(call eco_run,$(ECO_START),$(eco_results))
	mkdir -p $(eco_logs)
	$(call top_flow,aim_slice_b) TOP_SDC=$(TOP_ROOT)/constraints/aim_slice_b.sdc \
	  FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds \
	  || { $(call top_flow,aim_slice_b) TOP_SDC=$(TOP_ROOT)/constraints/aim_slice_b.sdc \
	    FLOW_VARIANT=$(ECO_VARIANT) do-gds && echo "aim_slice_b: final report stopped, GDS merged from 6_final.def"; }
	mkdir -p build/aim_slice_b
	cp $(eco_results)/6_final.def build/aim_slice_b/final.def
	cp $(eco_results)/6_final.gds build/aim_slice_b/final.gds
	grep -q '^\[frozen\]' $(eco_results)/frozen.toml
	cp $(eco_results)/frozen.toml build/aim_slice_b/frozen.toml
	$(call check_level,aim_slice,build/aim_slice_b/final.def,$(call partition_views,lef),notch)

# TRIAL
# On a copy of the placed stepping-A top, which has no wires, so a global
# route stands in for the routed database and nothing is routed in detail.
ECO_TRIAL_DIR := build/eco_trial

$(ECO_TRIAL_DIR)/3_place.odb:
	mkdir -p $(ECO_TRIAL_DIR)
	cp $(call top_results,aim_slice)/3_place.odb $@

eco-trial: $(ECO_TRIAL_DIR)/3_place.odb
	$(call eco_run,$(ECO_TRIAL_DIR)/3_place.odb,$(ECO_TRIAL_DIR)/eco)
	$(call check_level,aim_slice,$(ECO_TRIAL_DIR)/eco/eco.def,$(call partition_views,lef),notch)
