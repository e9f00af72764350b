LEVELS     := probe_tile compactor aim_slice
PARTITIONS := probe_tile compactor
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: $(addprefix synth-,$(LEVELS))

# SIGNED-OFF LAYOUTS
# The compactor is signed off after its timing ECO and the top level after
# its routed repair and closing ECO. The project's own checks read these netlists.
final_variant_probe_tile := base
final_variant_compactor  := eco
final_variant_aim_slice  := close
final_netlist = build/$(1)/pnr/results/asap7/$(1)/$(final_variant_$(1))/6_final.v

# SYNTHESIS, EQUIVALENCE AND BENCH RUNS
include tools/synth.mk
include tools/sim.mk

# LAYOUT
-include tools/layout.mk
-include tools/compactor_eco.mk
-include tools/layout_top.mk

# STEPPING-B ECO
-include tools/eco.mk
-include checks/stepping_b.mk

# OWN CHECKS
-include tools/reset_x.mk
-include tools/flat_timing.mk
-include checks/budgets.mk
-include checks/scan.mk
-include checks/targets.mk

# UNIT TESTS
-include tests/unit/compactor_bad.mk
-include tests/unit/query_ends_bad.mk

.PHONY: unit
unit: ci-unit

# EARLY CONSTRAINT CHECKS
# A level that CI places is checked on its placed DEF, the others on their
# synthesized netlists.
early_input = $(if $(filter $(1),probe_tile),build/$(1)/placed.def,$(SYNTH_DIR)/$(1)/synth.v)

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(call early_input,$$*)
	signoff run signoff/$*.toml --early $<

# CONTINUOUS INTEGRATION
# Bench runs, coverage and mutants on the RTL, the unit tests, the probe
# tile through placement with its placed netlist proved against the RTL,
# the early checks of every level and the floorplan and scan targets of the
# placed tile. The floorplan check must also reject a floorplan with a fault
# of each kind and a missing DEF.
.PHONY: ci ci-bench ci-unit ci-floorplan ci-floorplan-bad
ci: ci-bench ci-unit unit-compactor-bad unit-query-ends-bad ci-reset-x place-probe_tile equiv-placed-probe_tile $(addprefix early-,$(LEVELS)) ci-floorplan ci-floorplan-bad targets-bad eco-changes-bad

ci-bench:
	signoff run signoff/aim_slice.toml --only lock,design,bench,coverage,mutants -j 8

ci-unit:
	BUILD_DIR=$(CURDIR)/build/unit/aim_slice_smoke tests/unit/run_aim_slice_smoke.sh
	BUILD_DIR=$(CURDIR)/build/unit/aim_dealer tests/unit/run_aim_dealer.sh > build/unit/aim_dealer.log
	BUILD_DIR=$(CURDIR)/build/unit/aim_dealer_window tests/unit/run_aim_dealer_window.sh > build/unit/aim_dealer_window.log
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" DEPTHS=4 SEEDS=1 BUILD_DIR=$(CURDIR)/build/unit/probe_tile tests/unit/run_probe_tile.sh
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" BUILD_DIR=$(CURDIR)/build/unit/compactor tests/unit/run_compactor.sh
	BUILD_DIR=$(CURDIR)/build/unit/query_writes tests/unit/run_query_writes.sh > build/unit/query_writes.log
	BUILD_DIR=$(CURDIR)/build/unit/epoch_load tests/unit/run_epoch_load.sh > build/unit/epoch_load.log
	BUILD_DIR=$(CURDIR)/build/unit/survivor_rate tests/unit/run_survivor_rate.sh > build/unit/survivor_rate.log
	BUILD_DIR=$(CURDIR)/build/unit/query_ends tests/unit/run_query_ends.sh > build/unit/query_ends.log
	BUILD_DIR=$(CURDIR)/build/unit/aim_slice_extra tests/unit/run_aim_slice_extra.sh test=reset_load,seed=2
	$(call own_check,query-ends,! grep '^EXPECTED MISS query-ends:' build/unit/query_ends.log)

# A miss of one of the project's own checks passes only while signoff/pending
# lists it under the check's name, as the sign-off command does for its own.
own_check = { $(2); } || { grep -E '^$(1)[[:space:]]' signoff/pending || exit 1; echo "$(1): open"; }

# The four-state reset check of every level's RTL, and its expected failure
.PHONY: ci-reset-x
ci-reset-x: $(addprefix reset-x-rtl-,$(LEVELS)) reset-x-bad

ci-floorplan: place-probe_tile
	$(call own_check,floorplan-probe_tile,$(call check_level,probe_tile,build/probe_tile/placed.def,,))

# Each must end in the check's own verdict, not in a fault of the run.
ci-floorplan-bad:
	mkdir -p build/ci
	! $(MAKE) --no-print-directory check-floorplan-bad > build/ci/floorplan_bad.log 2>&1
	grep -q 'FAULT .* is placed R90' build/ci/floorplan_bad.log
	grep -q '^FLOORPLAN CHECK FAIL' build/ci/floorplan_bad.log
	! $(MAKE) --no-print-directory check-floorplan-missing > build/ci/floorplan_missing.log 2>&1
	grep -q '^FAULT the placed DEF of aim_slice is missing' build/ci/floorplan_missing.log
	! $(MAKE) --no-print-directory check-floorplan-tile-bad > build/ci/floorplan_tile_bad.log 2>&1
	grep -q 'FAULT pin deal_key\[0\] is not on the east edge' build/ci/floorplan_tile_bad.log
	grep -q '^FLOORPLAN CHECK FAIL probe_tile' build/ci/floorplan_tile_bad.log

# SIGN-OFF
# Every level is rebuilt to GDS and run whole, the partitions first, since
# the top level's run needs theirs. The project's own checks follow on the
# signed-off layouts.
.PHONY: signoff own-checks check-floorplan-final $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(LEVELS)) signoff-aim_slice_b
	$(MAKE) --no-print-directory own-checks

own-checks: $(addprefix scan-flush-,$(LEVELS)) reset-x reset-x-routed-aim_slice flat-timing check-floorplan-final targets

# A level's miss passes only while signoff/pending lists it, as in CI.
check-floorplan-final:
	$(call own_check,floorplan-probe_tile,$(call check_level,probe_tile,build/probe_tile/placed.def,,))
	$(call own_check,floorplan-compactor,$(call check_level,compactor,build/compactor/placed.def,,))
	$(call own_check,floorplan-aim_slice,$(call check_level,aim_slice,build/aim_slice/placed.def,$(call partition_views,lef),south))

signoff-aim_slice: $(addprefix signoff-,$(PARTITIONS))
signoff-aim_slice_b: signoff-aim_slice
$(addprefix signoff-,$(PARTITIONS)): signoff-%: signed-%

# Thread counts are fixed so that a run repeats exactly. A whole run of the
# top peaks at about 33 GB with eight, so only one runs at a time.
SIGNOFF_JOBS_probe_tile  ?= 4
SIGNOFF_JOBS_compactor   ?= 4
SIGNOFF_JOBS_aim_slice   ?= 8
SIGNOFF_JOBS_aim_slice_b ?= 8

$(addprefix signoff-,$(LEVELS)): signoff-%: build/%/final.def build/%/final.gds
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*)

# HAND-OFF VIEWS
# Views of every level and both steppings from the databases that
# checks/handoff.mk names, and their read-back checks
include tools/handoff.mk
include checks/handoff.mk
