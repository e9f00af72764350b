# SCAN FLUSH
# Every chain of a level's routed netlist is flushed, measured and checked
# with a random pattern in the four-state simulator (SCAN_SIM_COMMAND, from
# the simulation include), whose flops start unknown. The top level is
# simulated with the partitions' own routed netlists, since its netlist
# holds them as cells. With SCAN_SIM_COMMAND empty, Verilator builds and
# runs the bench from a random start state instead; it took about an hour
# and 30 GB at the top.
SCAN_DIR     := build/scan
SCAN_THREADS ?= 4
# The top's flush took 2,743 to 3,297 s on a quiet machine and ran past
# 3,600 s beside a sign-off run, so the limit, which stops a run that
# hangs, is twice that.
SCAN_TIMEOUT ?= 7200

scan_netlist = $(call final_netlist,$(1))

SCAN_NETLISTS_probe_tile := $(call scan_netlist,probe_tile)
SCAN_NETLISTS_compactor  := $(call scan_netlist,compactor)
SCAN_NETLISTS_aim_slice  := $(call scan_netlist,aim_slice) \
                            $(call scan_netlist,probe_tile) $(call scan_netlist,compactor)

scan_flush = python3 checks/scan_flush.py --top $(1) --out $(SCAN_DIR)/$(2) --threads $(SCAN_THREADS) \
  --timeout $(SCAN_TIMEOUT) $(if $(SCAN_SIM_COMMAND),--command '$(SCAN_SIM_COMMAND)') $(addprefix --netlist ,$(SCAN_NETLISTS_$(1))) $(3)

.PHONY: scan-flush scan-flush-probe_tile scan-flush-compactor scan-flush-aim_slice scan-flush-aim_slice_b scan-flush-bad
scan-flush: scan-flush-probe_tile scan-flush-compactor

scan-flush-probe_tile scan-flush-compactor scan-flush-aim_slice: scan-flush-%:
	@mkdir -p $(SCAN_DIR)
	$(call scan_flush,$*,$*) > $(SCAN_DIR)/$*.log 2>&1; status=$$?; cat $(SCAN_DIR)/$*.log; exit $$status

# Stepping B is the same top, aim_slice, with the ECO's netlist.
SCAN_NETLISTS_aim_slice_b := $(call scan_netlist,aim_slice_b) \
                             $(call scan_netlist,probe_tile) $(call scan_netlist,compactor)

scan-flush-aim_slice_b:
	@mkdir -p $(SCAN_DIR)
	python3 checks/scan_flush.py --top aim_slice --out $(SCAN_DIR)/aim_slice_b --threads $(SCAN_THREADS) --timeout $(SCAN_TIMEOUT) \
	  $(if $(SCAN_SIM_COMMAND),--command '$(SCAN_SIM_COMMAND)') $(addprefix --netlist ,$(SCAN_NETLISTS_aim_slice_b)) > $(SCAN_DIR)/aim_slice_b.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/aim_slice_b.log; exit $$status

# The check must fail on the tile's netlist with two chains' inputs crossed,
# which only the random pattern shows, and with one input cut. Each must end
# in the check's own verdict, not in a fault of the run.
scan-flush-bad:
	@mkdir -p $(SCAN_DIR)
	! $(call scan_flush,probe_tile,probe_tile_swap,--bad swap) > $(SCAN_DIR)/probe_tile_swap.log 2>&1
	grep -q '^chain 0 length [0-9]* inversion [a-z]* FAIL [0-9]* of [0-9]* pattern bits wrong' $(SCAN_DIR)/probe_tile_swap.log
	grep -q '^SCAN FLUSH FAIL: 4 chains' $(SCAN_DIR)/probe_tile_swap.log
	! $(call scan_flush,probe_tile,probe_tile_cut,--bad cut) > $(SCAN_DIR)/probe_tile_cut.log 2>&1
	grep -q '^chain 0 length 0 inversion [a-z]* FAIL broken' $(SCAN_DIR)/probe_tile_cut.log
	grep -q '^SCAN FLUSH FAIL: 4 chains' $(SCAN_DIR)/probe_tile_cut.log
	@echo "scan-flush-bad: both bad netlists fail as expected"
