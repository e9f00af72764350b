# SYNTHESIS
SYNTH_DIR := build/synth
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.SECONDEXPANSION:
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.sdc designs/%.json $$(call design_files,$$*)
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(@D) $(call design_files,$*) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

# EQUIVALENCE
EQUIV_DIR := build/eqcheck

.PHONY: $(addprefix eqcheck-,$(LEVELS))
$(addprefix eqcheck-,$(LEVELS)): eqcheck-%: $(SYNTH_DIR)/%/synth.v
	tools/eqcheck/check.sh $* $< $(EQUIV_DIR)/$*/synth $(SYNTH_DIR)/$*/stages $(call design_files,$*)
