# SLACK AGAINST THE PORT BUDGETS
# One session a level and corner, setup at the slow corner and hold at the
# fast one, in function mode.
BUDGET_DIR     := build/budgets
BUDGET_THREADS ?= 2
BUDGET_LEVELS  := probe_tile compactor aim_slice flat

# Sign-off's extraction of each signed-off layout, one file a corner. Flat
# timing reads the same files.
BUDGET_TILE_RUN      ?= build/signoff/probe_tile
BUDGET_COMPACTOR_RUN ?= build/signoff/compactor
BUDGET_TOP_RUN       ?= build/signoff/aim_slice
budget_spef = $(BUDGET_$(1)_RUN)/parasitics/$(2).spef

BUDGET_INPUTS = BUDGET_SEQ_DIR=$(BUDGET_DIR)/lib \
  BUDGET_TILE_NETLIST=$(call final_netlist,probe_tile) \
  BUDGET_COMPACTOR_NETLIST=$(call final_netlist,compactor) \
  BUDGET_TOP_NETLIST=$(call final_netlist,aim_slice) \
  BUDGET_TILE_LEF=build/probe_tile/abstract/probe_tile.lef \
  BUDGET_COMPACTOR_LEF=build/compactor/abstract/compactor.lef \
  BUDGET_TILE_VIEW_SLOW=build/probe_tile/abstract/probe_tile_slow.lib \
  BUDGET_TILE_VIEW_FAST=build/probe_tile/abstract/probe_tile_fast.lib \
  BUDGET_COMPACTOR_VIEW_SLOW=build/compactor/abstract/compactor_slow.lib \
  BUDGET_COMPACTOR_VIEW_FAST=build/compactor/abstract/compactor_fast.lib

budget_sdc_probe_tile := constraints/probe_tile.sdc
budget_sdc_compactor  := constraints/compactor.sdc
budget_sdc_aim_slice  := constraints/aim_slice.sdc
budget_sdc_flat       := constraints/aim_slice.sdc

# TIMERS
# A level is timed in OpenROAD, as at sign-off, unless the layout include
# names another timer for it. The flat level needs one that joins each
# partition's extraction to the top's at the partition pins.
BUDGET_OPENROAD = openroad -no_splash -threads $(BUDGET_THREADS)
budget_timer = $(or $(budget_timer_$(1)),$(BUDGET_OPENROAD))

# $(1) level, $(2) corner, $(3) SS or FF, $(4) table, $(5) more environment,
# $(6) timer in place of the level's own
budget_session = env FLOW_HOME=$(FLOW_HOME) BUDGET_LEVEL=$(1) BUDGET_CORNER=$(2) BUDGET_TABLE=$(4) \
  BUDGET_SDC=$(budget_sdc_$(1)) $(BUDGET_INPUTS) \
  BUDGET_TILE_SPEF=$(call budget_spef,TILE,$(3)) \
  BUDGET_COMPACTOR_SPEF=$(call budget_spef,COMPACTOR,$(3)) \
  BUDGET_TOP_SPEF=$(call budget_spef,TOP,$(3)) $(5) \
  $(or $(6),$(call budget_timer,$(1))) -exit checks/budget_slack.tcl

# SEQUENTIAL VIEWS
# A copy of the kit's SEQ views without the enable condition on the clock
# gates' clock arcs, as sign-off times them. With the condition, OpenSTA
# passes no clock through a gate whose enable is constant.
BUDGET_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach process,SS FF,asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))

$(BUDGET_DIR)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { print ""; previous = $$0; next } \
	  { print; previous = $$0 }' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@)

.PHONY: budget-libs
budget-libs: $(addprefix $(BUDGET_DIR)/lib/,$(BUDGET_SEQ_LIBS))

# TABLES
# A session passes only when it exits 0 with its closing line. The level's
# table then holds the slow corner's setup rows and the fast corner's hold
# rows. The tables are always written again, because their inputs are other
# runs' results, which make does not track.
.PHONY: budget-always
$(BUDGET_DIR)/%.tsv: $(addprefix $(BUDGET_DIR)/lib/,$(BUDGET_SEQ_LIBS)) checks/budget_slack.tcl budget-always
	@mkdir -p $(BUDGET_DIR)
	for corner in slow:SS fast:FF; do \
	  role=$${corner%%:*}; \
	  rm -f $(BUDGET_DIR)/$*_$$role.tsv; \
	  $(call budget_session,$*,$$role,$${corner##*:},$(BUDGET_DIR)/$*_$$role.tsv) > $(BUDGET_DIR)/$*_$$role.log 2>&1; \
	  status=$$?; \
	  grep -h -E '^(SLACK|WORST|BUDGET SLACK)' $(BUDGET_DIR)/$*_$$role.log; \
	  test $$status = 0 || exit 1; \
	  grep -q -x "BUDGET SLACK DONE $* $$role [0-9]* groups" $(BUDGET_DIR)/$*_$$role.log || exit 1; \
	done
	{ cat $(BUDGET_DIR)/$*_slow.tsv; tail -n +2 $(BUDGET_DIR)/$*_fast.tsv; } > $@

.PHONY: budget-slack budget-slack-bad
budget-slack: $(addprefix $(BUDGET_DIR)/,$(addsuffix .tsv,$(BUDGET_LEVELS)))

# EXPECTED FAILURES
# A missing SPEF must stop the session before any slack is written, and so
# must a tile netlist whose status ports were renamed, since their group
# then matches no port. The flat level timed in OpenROAD's hierarchical
# link must stop too, because there the nets at the partitions' edges are
# annotated only in part.
BUDGET_BAD_DIR := $(BUDGET_DIR)/bad

budget-slack-bad: $(addprefix $(BUDGET_DIR)/lib/,$(BUDGET_SEQ_LIBS))
	@mkdir -p $(BUDGET_BAD_DIR)
	! $(call budget_session,probe_tile,slow,SS,$(BUDGET_BAD_DIR)/missing.tsv,BUDGET_TILE_SPEF=$(BUDGET_BAD_DIR)/none.spef) \
	  > $(BUDGET_BAD_DIR)/missing.log 2>&1
	grep -q '^BUDGET SLACK ERROR $(BUDGET_BAD_DIR)/none.spef (BUDGET_TILE_SPEF) is missing' $(BUDGET_BAD_DIR)/missing.log
	test ! -e $(BUDGET_BAD_DIR)/missing.tsv
	sed -f tests/cases/budget_slack_bad/rename_status.sed $(call final_netlist,probe_tile) > $(BUDGET_BAD_DIR)/probe_tile.v
	! cmp -s $(call final_netlist,probe_tile) $(BUDGET_BAD_DIR)/probe_tile.v
	! $(call budget_session,probe_tile,slow,SS,$(BUDGET_BAD_DIR)/renamed.tsv,BUDGET_TILE_NETLIST=$(BUDGET_BAD_DIR)/probe_tile.v) \
	  > $(BUDGET_BAD_DIR)/renamed.log 2>&1
	grep -q '^BUDGET SLACK ERROR probe_tile group stat: stat_\* matches no pin' $(BUDGET_BAD_DIR)/renamed.log
	test ! -e $(BUDGET_BAD_DIR)/renamed.tsv
	! $(call budget_session,flat,slow,SS,$(BUDGET_BAD_DIR)/partial.tsv,,$(BUDGET_OPENROAD)) \
	  > $(BUDGET_BAD_DIR)/partial.log 2>&1
	grep -q '^BUDGET SLACK ERROR [0-9]* drivers are annotated only in part' $(BUDGET_BAD_DIR)/partial.log
	test ! -e $(BUDGET_BAD_DIR)/partial.tsv
	@echo "budget-slack-bad: rejected as expected"
