# FLAT TIMING ACROSS THE HIERARCHY
# laypnr runs checks/flat_timing.tcl once for each mode and corner, each in a
# session of its own, on the final netlists of the three levels with each
# instance's SPEF. A session has passed only when it exits 0 and its verdict
# is FLAT TIMING PASS.
FLAT_DIR     := build/flat
FLAT_THREADS ?= 2
FLAT_MODES   := func shift
FLAT_CORNERS := slow:SS fast:FF

# Each level's signed-off layout, with sign-off's extraction of it at each
# corner (BUDGET_*_RUN), the files that the budget check reads. The flow's
# own extraction (repair_before.spef, 6_final.spef) is not the one signed
# off, and its wires differ.
flat_results = build/$(1)/pnr/results/asap7/$(1)/base
FLAT_TOP_NETLIST       ?= $(call final_netlist,aim_slice)
FLAT_TILE_NETLIST      ?= $(call final_netlist,probe_tile)
FLAT_COMPACTOR_NETLIST ?= $(call final_netlist,compactor)

# $(1) mode, $(2) corner, $(3) SS or FF, $(4) log, $(5) more environment
flat_session = env SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) FLAT_SEQ_DIR=$(BUDGET_DIR)/lib \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call budget_spef,TILE,$(3)) \
  FLAT_COMPACTOR_NETLIST=$(FLAT_COMPACTOR_NETLIST) FLAT_COMPACTOR_SPEF=$(call budget_spef,COMPACTOR,$(3)) $(5) \
  laypnr -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl > $(4) 2>&1

# BUDGET CHECK
# OpenSTA 3.1 times a net that crosses a partition's edge without the
# partition's side of its wire. laypnr joins the two extractions at the pin,
# so the budget check's flat level runs in it, as flat timing does.
budget_timer_flat = laypnr -threads $(BUDGET_THREADS)

flat_verdict = $$(grep -x 'FLAT TIMING [A-Z]* .*' $(1) | cut -d' ' -f3)

# $(1) folder, $(2) more environment
define flat_sessions
status=0; \
for mode in $(FLAT_MODES); do \
  for pair in $(FLAT_CORNERS); do \
    corner=$${pair%%:*}; \
    process=$${pair##*:}; \
    log=$(1)/$${mode}_$${corner}.log; \
    $(call flat_session,$$mode,$$corner,$$process,$$log,$(2)) || status=1; \
    grep -h -E '^(FIGURE|WORST|note:|FLAT TIMING)' $$log; \
    test "$(call flat_verdict,$$log)" = PASS || status=1; \
  done; \
done; \
test $$status = 0
endef

.PHONY: flat-timing flat-timing-aim_slice_b flat-timing-trial flat-timing-trial-estimated flat-timing-bad
flat-timing: budget-libs
	@mkdir -p $(FLAT_DIR)/final
	@$(call own_check,flat-timing,$(call flat_sessions,$(FLAT_DIR)/final,FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call budget_spef,TOP,$$process)))

# STEPPING B
# The ECO's netlist with sign-off's extraction of the ECO's layout at each
# corner, against the stepping-B constraints
FLAT_B_NETLIST ?= $(call final_netlist,aim_slice_b)
FLAT_B_RUN     ?= build/signoff/aim_slice_b

flat-timing-aim_slice_b: budget-libs
	@mkdir -p $(FLAT_DIR)/aim_slice_b
	@$(call own_check,flat-timing-aim_slice_b,$(call flat_sessions,$(FLAT_DIR)/aim_slice_b,FLAT_TOP_NETLIST=$(FLAT_B_NETLIST) FLAT_TOP_SPEF=$(FLAT_B_RUN)/parasitics/$$process.spef FLAT_SDC=constraints/aim_slice_b.sdc))

# TRIAL ON THE PLACED TOP
# Until the top is routed, its placed database stands in, copied first
# because other runs rewrite it. Its netlist is written without the
# physical cells, with a SPEF estimated from placement. Clocks stay ideal.
# The figures are estimates, and a trial never passes.
FLAT_PLACED_ODB := $(call flat_results,aim_slice)/3_place.odb
FLAT_TRIAL_DIR  := $(FLAT_DIR)/trial
FLAT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_UNIT_LIBS  := $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                   $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(FLAT_TRIAL_DIR)/aim_slice.v: $(FLAT_PLACED_ODB) tools/flat_timing/placed.tcl
	@mkdir -p $(@D)
	cp $(FLAT_PLACED_ODB) $(@D)/3_place.odb
	FLAT_LIBS="$(FLAT_UNIT_LIBS)" FLAT_ODB=$(@D)/3_place.odb FLAT_NETLIST=$@ FLAT_SPEF=$(@D)/aim_slice.spef \
	  laypnr -threads $(FLAT_THREADS) -exit tools/flat_timing/placed.tcl > $(@D)/placed.log 2>&1 \
	  || { tail -20 $(@D)/placed.log; exit 1; }

# Each session must end in a verdict, and none may pass.
define flat_trial
mkdir -p $(1); \
for mode in $(FLAT_MODES); do \
  for pair in $(FLAT_CORNERS); do \
    corner=$${pair%%:*}; \
    process=$${pair##*:}; \
    log=$(1)/$${mode}_$${corner}.log; \
    $(call flat_session,$$mode,$$corner,$$process,$$log,FLAT_TOP_NETLIST=$(FLAT_TRIAL_DIR)/aim_slice.v FLAT_TOP_CLOCK_TREE=0 $(2)); \
    grep -h -E '^(FIGURE|WORST|note:|FLAT TIMING)' $$log; \
    case "$(call flat_verdict,$$log)" in ESTIMATE|FAIL) ;; *) exit 1;; esac; \
  done; \
done
endef

flat-timing-trial: $(FLAT_TRIAL_DIR)/aim_slice.v budget-libs
	@$(call flat_trial,$(FLAT_TRIAL_DIR)/unextracted,)

flat-timing-trial-estimated: $(FLAT_TRIAL_DIR)/aim_slice.v budget-libs
	@$(call flat_trial,$(FLAT_TRIAL_DIR)/estimated,FLAT_TOP_SPEF=$(FLAT_TRIAL_DIR)/aim_slice.spef)

# EXPECTED FAILURES
# On the trial's inputs the functional fast corner meets setup, although
# the placed top's scan inputs miss hold with ideal clocks. A copy of the
# constraints with half the core period must turn it into a setup failure,
# and a top SPEF with every other net left out must stop the run before any
# slack is reported.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
FLAT_BAD_INPUTS := FLAT_TOP_NETLIST=$(FLAT_TRIAL_DIR)/aim_slice.v FLAT_TOP_CLOCK_TREE=0

flat-timing-bad: $(FLAT_TRIAL_DIR)/aim_slice.v budget-libs
	@mkdir -p $(FLAT_BAD_DIR)
	sed -f tests/cases/flat_timing_bad/short_period.sed constraints/aim_slice.sdc > $(FLAT_BAD_DIR)/aim_slice.sdc
	! cmp -s constraints/aim_slice.sdc $(FLAT_BAD_DIR)/aim_slice.sdc
	@$(call flat_session,func,fast,FF,$(FLAT_BAD_DIR)/good.log,$(FLAT_BAD_INPUTS) FLAT_TOP_SPEF=$(FLAT_TRIAL_DIR)/aim_slice.spef) || true
	case "$(call flat_verdict,$(FLAT_BAD_DIR)/good.log)" in ESTIMATE|FAIL) ;; *) exit 1;; esac
	grep -q '^FIGURE func fast setup_wns_ps [0-9]' $(FLAT_BAD_DIR)/good.log
	@$(call flat_session,func,fast,FF,$(FLAT_BAD_DIR)/period.log,$(FLAT_BAD_INPUTS) FLAT_TOP_SPEF=$(FLAT_TRIAL_DIR)/aim_slice.spef FLAT_SDC=$(FLAT_BAD_DIR)/aim_slice.sdc) || true
	test "$(call flat_verdict,$(FLAT_BAD_DIR)/period.log)" = FAIL
	grep -q '^FIGURE func fast setup_wns_ps -' $(FLAT_BAD_DIR)/period.log
	@grep -h '^FIGURE' $(FLAT_BAD_DIR)/good.log $(FLAT_BAD_DIR)/period.log
	awk -f tests/cases/flat_timing_bad/half_spef.awk $(FLAT_TRIAL_DIR)/aim_slice.spef > $(FLAT_BAD_DIR)/half.spef
	@$(call flat_session,func,fast,FF,$(FLAT_BAD_DIR)/half.log,$(FLAT_BAD_INPUTS) FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/half.spef) || true
	grep -q '^FLAT TIMING ERROR [0-9]* loaded nets lack parasitics' $(FLAT_BAD_DIR)/half.log
	! grep -q '^FIGURE' $(FLAT_BAD_DIR)/half.log
	@grep -h '^FLAT TIMING' $(FLAT_BAD_DIR)/half.log | cut -c1-100
	@echo "flat-timing-bad: rejected as expected"
