# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# SLVT share of every level and of the slice, static IR drop summed over the
# levels, and core_clk insertion and skew across the partitions' ports. The
# runs default to the signed-off partitions and route 7 of the top.
TARGETS_DIR           ?= build/targets
TARGETS_TOP_RUN       ?= build/signoff/aim_slice
TARGETS_TILE_RUN      ?= build/signoff/probe_tile
TARGETS_COMPACTOR_RUN ?= build/signoff/compactor
TARGETS_TOP_NETLIST   ?= build/aim_slice/pnr/results/asap7/aim_slice/close/6_final.v

targets_corner_SS := slow
targets_corner_FF := fast

# One timing session a corner, since a view read with another corner loaded
# takes that corner's clock-to-output.
$(TARGETS_DIR)/arrival_%.tsv: checks/clock_arrival.tcl constraints/aim_slice.sdc $(TARGETS_TOP_NETLIST) $(TARGETS_TOP_RUN)/parasitics/%.spef
	mkdir -p $(TARGETS_DIR)
	rm -f $@
	ARRIVAL_CORNER=$(targets_corner_$*) \
	ARRIVAL_NETLIST=$(TARGETS_TOP_NETLIST) \
	ARRIVAL_SPEF=$(TARGETS_TOP_RUN)/parasitics/$*.spef \
	ARRIVAL_SDC=constraints/aim_slice.sdc \
	ARRIVAL_TILE_VIEW=build/probe_tile/abstract/probe_tile_$(targets_corner_$*).lib \
	ARRIVAL_COMPACTOR_VIEW=build/compactor/abstract/compactor_$(targets_corner_$*).lib \
	ARRIVAL_OUT=$@ \
	sta -no_splash -exit checks/clock_arrival.tcl > $(TARGETS_DIR)/arrival_$*.log 2>&1
	test -s $@ || { grep -v '^Warning' $(TARGETS_DIR)/arrival_$*.log | tail -20; exit 1; }

targets_arguments = \
	--top-def $(1)/aim_slice.def --tile-def $(1)/probe_tile.def --compactor-def $(1)/compactor.def \
	--top-run $(1)/aim_slice --tile-run $(1)/probe_tile --compactor-run $(1)/compactor \
	--netlist $(1)/aim_slice.v --spef-SS $(1)/SS.spef --spef-FF $(1)/FF.spef

.PHONY: targets targets-arrival targets-bad
targets-arrival: $(TARGETS_DIR)/arrival_SS.tsv $(TARGETS_DIR)/arrival_FF.tsv

targets: targets-arrival
	$(call own_check,targets,python3 checks/targets.py \
	  --top-def build/aim_slice/final.def --tile-def build/probe_tile/final.def \
	  --compactor-def build/compactor/final.def \
	  --top-run $(TARGETS_TOP_RUN) --tile-run $(TARGETS_TILE_RUN) --compactor-run $(TARGETS_COMPACTOR_RUN) \
	  --netlist $(TARGETS_TOP_NETLIST) \
	  --spef-SS $(TARGETS_TOP_RUN)/parasitics/SS.spef --spef-FF $(TARGETS_TOP_RUN)/parasitics/FF.spef \
	  --arrival-SS $(TARGETS_DIR)/arrival_SS.tsv --arrival-FF $(TARGETS_DIR)/arrival_FF.tsv)

# Each bad case must end in the check's own verdict, not in a fault of the run.
# The first has one fault of each kind, the second lacks its arrivals.
targets_bad := tests/cases/targets_bad

targets-bad:
	mkdir -p $(TARGETS_DIR)
	! python3 checks/targets.py $(call targets_arguments,$(targets_bad)) \
	  --arrival-SS $(targets_bad)/arrival_SS.tsv --arrival-FF $(targets_bad)/arrival_FF.tsv \
	  > $(TARGETS_DIR)/bad.log 2>&1
	grep -q '^FAIL  slvt/probe_tile  4 SLVT of 10 cells (40.0%' $(TARGETS_DIR)/bad.log
	grep -q '^FAIL  ir/VDD  top 2.300% + compactor 0.900% = 3.200%' $(TARGETS_DIR)/bad.log
	grep -q '^FAIL  skew/SS/u_tile0 .* worst +70.0 ps at u_busy_q/CLK' $(TARGETS_DIR)/bad.log
	test "$$(tail -n 1 $(TARGETS_DIR)/bad.log)" = "TARGETS FAIL: 3 items"
	! python3 checks/targets.py $(call targets_arguments,$(targets_bad)) \
	  --arrival-SS $(targets_bad)/missing.tsv --arrival-FF $(targets_bad)/arrival_FF.tsv \
	  > $(TARGETS_DIR)/bad_missing.log 2>&1
	grep -q '^FAIL  input/clocks  $(targets_bad)/missing.tsv is missing' $(TARGETS_DIR)/bad_missing.log
	test "$$(tail -n 1 $(TARGETS_DIR)/bad_missing.log)" = "TARGETS FAIL: 3 items"
	@echo "targets-bad: the check rejects both bad cases"
