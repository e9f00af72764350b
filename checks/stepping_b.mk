# STEPPING B
# Sign-off of the ECO's layout, and the project's own checks on it: what the
# ECO added or moved, new flops on the clock tree and the scan chains, and
# the pin table of both result edges. The scan flush, the reset check and
# flat timing of stepping B stand with those of stepping A.
STEPPING_B_DIR   := build/stepping_b
STEPPING_B_START ?= build/aim_slice/final.def
STEPPING_B_FINAL ?= build/aim_slice_b/final.def
ASAP7_LEF_DIR    ?= $(FLOW_HOME)/platforms/asap7/lef

.PHONY: signoff-aim_slice_b own-checks-aim_slice_b eco-changes eco-changes-bad \
        doc-stepping-b-pins pin-table pin-table-bad

signoff-aim_slice_b: eco-aim_slice_b
	signoff run signoff/aim_slice_b.toml -j $(SIGNOFF_JOBS_aim_slice_b)
	$(MAKE) --no-print-directory own-checks-aim_slice_b

own-checks-aim_slice_b: eco-changes pin-table scan-flush-aim_slice_b reset-x-routed-aim_slice_b flat-timing-aim_slice_b

# ADDED AND MOVED CELLS
# The specification lets the ECO add or move 12% of the top level's cells
# and 2% of each partition's. Stepping B places the partitions' own layouts,
# so a partition can change only where its instance moved.
ECO_TOP_LIMIT_PCT       := 12
ECO_PARTITION_LIMIT_PCT := 2

eco_lefs = $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF_DIR)/fakeram_256x64.lef \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(ASAP7_LEF_DIR)/fakeram7_64x256.lef

# $(1) start DEF, $(2) final DEF, $(3) more LEFs, $(4) partitions as MASTER START FINAL
eco_changes = python3 checks/eco_changes.py --start $(1) --final $(2) \
  $(addprefix --lef ,$(eco_lefs) $(3)) $(foreach partition,$(4),--partition $(subst :, ,$(partition))) \
  --top-limit $(ECO_TOP_LIMIT_PCT) --partition-limit $(ECO_PARTITION_LIMIT_PCT)

eco_partitions = probe_tile:build/probe_tile/final.def:build/probe_tile/final.def \
  compactor:build/compactor/final.def:build/compactor/final.def

eco-changes:
	@mkdir -p $(STEPPING_B_DIR)
	@$(call own_check,eco-changes,$(call eco_changes,$(STEPPING_B_START),$(STEPPING_B_FINAL),$(call partition_views,lef),$(eco_partitions)) \
	  > $(STEPPING_B_DIR)/eco_changes.log 2>&1; status=$$?; cat $(STEPPING_B_DIR)/eco_changes.log; test $$status = 0)

# Each case must end in the check's own verdict. The bad ECO moves a clock
# buffer and a gate, adds a flop on a gate's output as its clock and a scan
# flop whose scan input comes from logic, reroutes a clock net and moves a
# cell inside the partition. The good one puts a scan flop between two
# links of a chain, on a clock leaf. A missing DEF must fail too.
eco_case := tests/cases/eco_changes_bad

eco-changes-bad:
	@mkdir -p $(STEPPING_B_DIR)
	! $(call eco_changes,$(eco_case)/start.def,$(eco_case)/final_bad.def,$(eco_case)/tile.lef,\
	  tile:$(eco_case)/tile_start.def:$(eco_case)/tile_final.def) > $(STEPPING_B_DIR)/eco_bad.log 2>&1
	grep -q '^FAIL  share/top  2 added and 2 moved of 14 cells' $(STEPPING_B_DIR)/eco_bad.log
	grep -q '^FAIL  share/tile  1 of 5 cells added or moved' $(STEPPING_B_DIR)/eco_bad.log
	grep -q '^FAIL  flops/clock .* flop3 is clocked by other_clock' $(STEPPING_B_DIR)/eco_bad.log
	grep -q '^FAIL  flops/scan .* flop3 (DFFHQNx1_ASAP7_75t_R) is no scan flop; flop4 drives no scan input' $(STEPPING_B_DIR)/eco_bad.log
	grep -q '^FAIL  clock/cells .* clkbuf_0 changed' $(STEPPING_B_DIR)/eco_bad.log
	grep -q '^FAIL  clock/nets .* clk_root has other wires' $(STEPPING_B_DIR)/eco_bad.log
	test "$$(tail -n 1 $(STEPPING_B_DIR)/eco_bad.log)" = "ECO CHECK FAIL: 6 items"
	$(call eco_changes,$(eco_case)/start.def,$(eco_case)/final_good.def,$(eco_case)/tile.lef,\
	  tile:$(eco_case)/tile_start.def:$(eco_case)/tile_start.def) > $(STEPPING_B_DIR)/eco_good.log 2>&1
	grep -q '^PASS  flops/scan  1 added; each between two links' $(STEPPING_B_DIR)/eco_good.log
	! $(call eco_changes,$(eco_case)/start.def,$(eco_case)/missing.def,$(eco_case)/tile.lef,) \
	  > $(STEPPING_B_DIR)/eco_missing.log 2>&1
	grep -q '^FAIL  input  $(eco_case)/missing.def is missing' $(STEPPING_B_DIR)/eco_missing.log
	@echo "eco-changes-bad: the check rejects the bad ECO and the missing DEF, and passes the good one"

# PIN ORDER OF THE RESULTS
# The table in the documents is written from the final DEFs of both
# steppings, and must equal one written again from them.
PIN_TABLE_DOC := doc/stepping_b_pins.rst
pin_table = python3 flow/aim_slice_b/pin_table.py --south $(STEPPING_B_START) --notch $(STEPPING_B_FINAL) --out $(1)

doc-stepping-b-pins:
	$(call pin_table,$(PIN_TABLE_DOC))

pin-table:
	@mkdir -p $(STEPPING_B_DIR)
	@$(call own_check,pin-table,$(call pin_table,$(STEPPING_B_DIR)/pins.rst) && diff -u $(PIN_TABLE_DOC) $(STEPPING_B_DIR)/pins.rst)

# A table with two rows of the value stream swapped must fail.
pin-table-bad:
	@mkdir -p $(STEPPING_B_DIR)
	$(call pin_table,$(STEPPING_B_DIR)/pins.rst)
	sed -f tests/cases/pin_table_bad/swap_rows.sed $(PIN_TABLE_DOC) > $(STEPPING_B_DIR)/pins_bad.rst
	! cmp -s $(PIN_TABLE_DOC) $(STEPPING_B_DIR)/pins_bad.rst
	! diff -u $(STEPPING_B_DIR)/pins_bad.rst $(STEPPING_B_DIR)/pins.rst > $(STEPPING_B_DIR)/pins_bad.diff
	grep -q '^[-+]out_val_t' $(STEPPING_B_DIR)/pins_bad.diff
	@echo "pin-table-bad: the swapped table is rejected"
