# FOUR-STATE RESET CHECK
# Poppy starts every register and memory at X. The bench of each level holds
# its resets at their minimum length, releases them with the inputs quiet and
# fails on an unknown control output once they have settled. A run passes
# only when poppy exits 0 and the bench's one verdict is RESET X PASS. poppy
# prints its warnings after the run, so the verdict is not the last line.
RESET_X_DIR       := build/reset_x
RESET_X_LEVELS    := aim_slice probe_tile compactor
RESET_X_THREADS   ?= 2
RESET_X_CELLS     := $(RESET_X_DIR)/asap7_cells.v
RESET_X_MEMORIES  := $(sort $(wildcard macros/*.sv))
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

reset_x_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
reset_x_routed = $(call final_netlist,$(1))
RESET_X_TOP_NETLIST ?= $(call reset_x_routed,aim_slice)

# $(1) run, $(2) level, $(3) poppy options
reset_x_sim = poppy sim $(3) -f $(RESET_X_DIR)/$(1).f --top $(2)_reset_x_tb --threads $(RESET_X_THREADS) \
  > $(RESET_X_DIR)/$(1).log 2>&1 && test "$$(grep -x 'RESET X [A-Z]*' $(RESET_X_DIR)/$(1).log)" = 'RESET X PASS' \
  && echo "$(1): RESET X PASS" \
  || { grep -E '^ERROR|^RESET X|^checked|error' $(RESET_X_DIR)/$(1).log | head -20; echo "$(1): RESET X FAIL"; false; }

.PHONY: reset-x reset-x-bad $(addprefix reset-x-rtl-,$(RESET_X_LEVELS)) $(addprefix reset-x-routed-,$(RESET_X_LEVELS)) \
        reset-x-routed-aim_slice_b
reset-x: $(addprefix reset-x-rtl-,$(RESET_X_LEVELS)) reset-x-routed-probe_tile reset-x-routed-compactor

# RTL
$(addprefix reset-x-rtl-,$(RESET_X_LEVELS)): reset-x-rtl-%:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv $(RESET_X_MEMORIES) $(call reset_x_design,$*) \
	  tests/reset_x/$*_reset_x_tb.sv > $(RESET_X_DIR)/rtl-$*.f
	@$(call own_check,reset-x-rtl-$*,$(call reset_x_sim,rtl-$*,$*,))

# NETLISTS
# The kit's cell models replace the bench's clock-gate model. The top's
# netlist takes the partitions' routed netlists.
$(RESET_X_CELLS): tests/reset_x/cell_models.py
	@mkdir -p $(@D)
	python3 tests/reset_x/cell_models.py --models $(ASAP7_CELL_MODELS) --out $@

.SECONDEXPANSION:
reset-x-routed-probe_tile reset-x-routed-compactor: reset-x-routed-%: $(RESET_X_CELLS) $$(call reset_x_routed,$$*)
	@printf '%s\n' $(RESET_X_CELLS) $(RESET_X_MEMORIES) $(call reset_x_routed,$*) \
	  tests/reset_x/$*_reset_x_tb.sv > $(RESET_X_DIR)/routed-$*.f
	@$(call own_check,reset-x-routed-$*,$(call reset_x_sim,routed-$*,$*,-nospecify))

reset-x-routed-aim_slice: $(RESET_X_CELLS) $(RESET_X_TOP_NETLIST) $(call reset_x_routed,probe_tile) $(call reset_x_routed,compactor)
	@printf '%s\n' $(RESET_X_CELLS) $(RESET_X_MEMORIES) $(call reset_x_routed,probe_tile) \
	  $(call reset_x_routed,compactor) $(RESET_X_TOP_NETLIST) tests/reset_x/aim_slice_reset_x_tb.sv \
	  > $(RESET_X_DIR)/routed-aim_slice.f
	@$(call own_check,reset-x-routed-aim_slice,$(call reset_x_sim,routed-aim_slice,aim_slice,-nospecify))

# Stepping B runs the top's bench on the ECO's netlist.
reset-x-routed-aim_slice_b: $(RESET_X_CELLS) $(call reset_x_routed,aim_slice_b) $(call reset_x_routed,probe_tile) $(call reset_x_routed,compactor)
	@printf '%s\n' $(RESET_X_CELLS) $(RESET_X_MEMORIES) $(call reset_x_routed,probe_tile) \
	  $(call reset_x_routed,compactor) $(call reset_x_routed,aim_slice_b) tests/reset_x/aim_slice_reset_x_tb.sv \
	  > $(RESET_X_DIR)/routed-aim_slice_b.f
	@$(call own_check,reset-x-routed-aim_slice_b,$(call reset_x_sim,routed-aim_slice_b,aim_slice,-nospecify))

# EXPECTED FAILURE
# An RTL copy whose ingest window register has lost its reset must fail on
# in_val_tready, and must end in the bench's verdict, not in a fault of the
# run. A register that a case default clears, such as reg_ack, would not do:
# the unknown synchronized reset takes the else branch in RTL and clears it.
reset-x-bad:
	@mkdir -p $(RESET_X_DIR)/bad
	sed -f tests/cases/reset_x_bad/no_open_reset.sed rtl/top/aim_ingest.sv > $(RESET_X_DIR)/bad/aim_ingest.sv
	! cmp -s rtl/top/aim_ingest.sv $(RESET_X_DIR)/bad/aim_ingest.sv
	@printf '%s\n' tb/cells/ICGx1_ASAP7_75t_R.sv $(RESET_X_MEMORIES) \
	  $(patsubst rtl/top/aim_ingest.sv,$(RESET_X_DIR)/bad/aim_ingest.sv,$(call reset_x_design,aim_slice)) \
	  tests/reset_x/aim_slice_reset_x_tb.sv > $(RESET_X_DIR)/bad.f
	@! { $(call reset_x_sim,bad,aim_slice,); }
	grep -q '^ERROR: .*in_val_tready is x' $(RESET_X_DIR)/bad.log
	test "$$(grep -x 'RESET X [A-Z]*' $(RESET_X_DIR)/bad.log)" = 'RESET X FAIL'
	@echo "reset-x-bad: rejected as expected"
