# SYNTHESIS
SYNTH_DIR := build/synth
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The top takes the partitions' slow-corner views once both layouts have
# written them, and black boxes before.
PARTITION_VIEWS := $(wildcard build/probe_tile/abstract/probe_tile_slow.lib build/compactor/abstract/compactor_slow.lib)
SYNTH_PARTITION_LIBS := $(if $(word 2,$(PARTITION_VIEWS)),$(PARTITION_VIEWS))

.SECONDEXPANSION:
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.sdc designs/%.json $$(call design_files,$$*)
	@mkdir -p $(@D)
	PARTITION_LIBS="$(SYNTH_PARTITION_LIBS)" gatesyn tools/synth.tcl $* $(@D) $(call design_files,$*) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

# EQUIVALENCE
EQUIV_DIR := build/eqcheck

.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(SYNTH_DIR)/%/synth.v
	tools/eqcheck/check.sh $* $< $(EQUIV_DIR)/$*/synth $(SYNTH_DIR)/$*/stages $(call design_files,$*)

# PLACED NETLISTS
# The layout's database after placement, with scan swapped and stitched, is
# written out and proved against the synthesized netlist, which the target
# before proves against the RTL. Proved straight against the RTL, the swapped
# probe tile gave a difference at frame 1378 that the two steps disprove.
placed_odb = build/$(1)/pnr/results/asap7/$(1)/base/3_place.odb
placed_input = build/$(1)/pnr/results/asap7/$(1)/base/1_2_yosys.v

.PHONY: $(addprefix equiv-placed-,$(LEVELS))
$(addprefix equiv-placed-,$(LEVELS)): equiv-placed-%: equiv-%
	@cmp -s $(SYNTH_DIR)/$*/synth.v $(call placed_input,$*) \
	  || { echo "$*: the placed layout was built from another netlist than $(SYNTH_DIR)/$*/synth.v"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/$*
	ODB_FILE=$(call placed_odb,$*) NETLIST_FILE=$(EQUIV_DIR)/$*/placed.v \
	  laypnr -threads 4 -exit tools/eqcheck/write_netlist.tcl > $(EQUIV_DIR)/$*/write_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$*/write_netlist.log; exit 1; }
	tools/eqcheck/check.sh $* $(EQUIV_DIR)/$*/placed.v $(EQUIV_DIR)/$*/placed $(SYNTH_DIR)/$*/synth.v $(call design_files,$*)
