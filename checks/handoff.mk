# HAND-OFF VIEWS
# Every level, and both steppings of the slice, get GDS, abstract, timing
# models at three corners, netlist, parasitics of each corner and the
# resolved constraints of each mode in build/handoff/LEVEL. Each view is
# made again from the databases named below, so a rebuilt layout is handed
# off by overriding them on make's command line.
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_SLICES  := aim_slice aim_slice_b
HANDOFF_LEVELS  := probe_tile compactor $(HANDOFF_SLICES)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# DATABASES
# The slice's routed databases, each level's GDS, the sign-off runs that
# wrote the netlists and extracted the parasitics, and the partitions'
# abstracts that the top's sign-off read.
HANDOFF_ODB_aim_slice       ?= build/aim_slice/pnr/results/asap7/aim_slice/close/6_final.odb
HANDOFF_ODB_aim_slice_b     ?= build/aim_slice_b/pnr/results/asap7/aim_slice_b/eco/6_final.odb
HANDOFF_GDS_probe_tile      ?= build/probe_tile/final.gds
HANDOFF_GDS_compactor       ?= build/compactor/final.gds
HANDOFF_GDS_aim_slice       ?= build/aim_slice/final.gds
HANDOFF_GDS_aim_slice_b     ?= build/aim_slice_b/final.gds
HANDOFF_SIGNOFF_probe_tile  ?= build/signoff/probe_tile
HANDOFF_SIGNOFF_compactor   ?= build/signoff/compactor
HANDOFF_SIGNOFF_aim_slice   ?= build/signoff/aim_slice
HANDOFF_SIGNOFF_aim_slice_b ?= build/signoff/aim_slice_b
HANDOFF_ABSTRACT_probe_tile ?= build/probe_tile/abstract
HANDOFF_ABSTRACT_compactor  ?= build/compactor/abstract

handoff_process = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
handoff_spef    = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(call handoff_process,$(2)).spef
handoff_netlist = $(HANDOFF_SIGNOFF_$(1))/layout/final.v
handoff_module  = $(if $(filter aim_slice_b,$(1)),aim_slice,$(1))

# The top reads the partitions' views of the corner, the partitions their
# memories' typical views.
HANDOFF_MEMORY_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_64x256.lib)
handoff_libs = $(if $(filter $(1),$(HANDOFF_SLICES)),\
  $(HANDOFF_ABSTRACT_probe_tile)/probe_tile_$(2).lib $(HANDOFF_ABSTRACT_compactor)/compactor_$(2).lib,\
  $(HANDOFF_MEMORY_LIBS))

# Sign-off's copies of the sequential views, from the budget check's rule
HANDOFF_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach process,SS TT FF,$(BUDGET_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))

# CONSTRAINTS
# OpenSTA reads each level's constraints in a mode on the signed-off netlist
# and slow parasitics, with the tree built, and writes them out resolved:
# the port budgets then name the register at the clock's mean arrival
# instead of calling the sign-off installation's helper.
# $(1) level, $(2) mode, $(3) output
handoff_sdc = HANDOFF_LEVEL=$(call handoff_module,$(1)) HANDOFF_MODE=$(2) FLOW_HOME=$(FLOW_HOME) \
  HANDOFF_SEQ_DIR=$(BUDGET_DIR)/lib HANDOFF_LIBS="$(call handoff_libs,$(1),slow)" \
  HANDOFF_NETLIST=$(call handoff_netlist,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1),slow) \
  HANDOFF_SDC_SOURCE=constraints/$(1).sdc HANDOFF_SDC=$(3) \
  sta -no_splash -exit flow/common/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; exit 1; }; \
  if grep -E '^Error' $(HANDOFF_WORK)/$(1)/sdc_$(2).log; then exit 1; fi; \
  test -s $(3) || exit 1

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

# The input files are other runs' results and are only checked here, so
# that make never starts a layout or a sign-off run for the hand-off.
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(HANDOFF_SEQ_LIBS)
	@for file in $(HANDOFF_GDS_$*) $(call handoff_netlist,$*) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$*,$(corner))) \
	  $(if $(filter $*,$(HANDOFF_SLICES)),$(HANDOFF_ODB_$*) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$*,$(corner))),\
	  $(HANDOFF_ABSTRACT_$*)/$*.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ABSTRACT_$*)/$*_$(corner).lib)); do \
	  test -s $$file || { echo "handoff-$*: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	cp $(HANDOFF_GDS_$*) $(HANDOFF_DIR)/$*/$*.gds
	cp $(call handoff_netlist,$*) $(HANDOFF_DIR)/$*/$*.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$*,$(corner)) $(HANDOFF_DIR)/$*/$*_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(mode),$(HANDOFF_DIR)/$*/$*_$(mode).sdc);)
	$(if $(filter $*,$(HANDOFF_SLICES)),$(call handoff_slice_views,$*),$(call handoff_partition_views,$*))
	@ls $(HANDOFF_DIR)/$*

# The slice's models and abstract are written from its routed database with
# the constraints of the layout's own mode. The partitions' are those that
# the top's sign-off read.
handoff_slice_views = $(call handoff_sdc,$(1),flow,$(HANDOFF_WORK)/$(1)/$(1)_flow.sdc); \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(corner));)
handoff_partition_views = cp $(HANDOFF_ABSTRACT_$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef; \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_ABSTRACT_$(1))/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/;)

# READ-BACK CHECKS
# Each constraint file must stand alone and read back onto its own netlist
# and parasitics with no warning. The slice's abstract and timing models
# must load into an empty top that instantiates aim_slice, and at each
# corner the models' port timing must match the layout's within the margins
# below. Setup may differ by half the setup uncertainty and hold by the
# hold uncertainty, so that the chip's own uncertainty covers a model's
# error.
HANDOFF_SETUP_MARGIN_PS ?= 15
HANDOFF_HOLD_MARGIN_PS  ?= 8
HANDOFF_CHECK_THREADS   ?= 1

# $(1) level, $(2) constraint file, $(3) log
handoff_sdc_session = HANDOFF_LEVEL=$(call handoff_module,$(1)) FLOW_HOME=$(FLOW_HOME) \
  HANDOFF_SEQ_DIR=$(BUDGET_DIR)/lib HANDOFF_LIBS="$(call handoff_libs,$(1),slow)" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
  HANDOFF_CLOCKS="$(if $(filter $(1),$(HANDOFF_SLICES)),core_clk reg_clk,core_clk)" \
  HANDOFF_SDC=$(2) sta -no_splash -exit checks/handoff_sdc.tcl > $(3) 2>&1

# $(1) stepping, $(2) corner, $(3) table, $(4) log
handoff_ports_session = HANDOFF_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
  HANDOFF_SEQ_DIR=$(BUDGET_DIR)/lib HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
  HANDOFF_TABLE=$(3) sta -no_splash -exit checks/handoff_ports.tcl > $(4) 2>&1

# $(1) stepping, $(2) corner, $(3) abstract, $(4) model, $(5) layout's table, $(6) log
handoff_model_session = HANDOFF_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
  HANDOFF_LEF=$(3) HANDOFF_LIB=$(4) HANDOFF_TABLE=$(5) \
  HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(1)/wrapper.v HANDOFF_OUTLINE=$(HANDOFF_WORK)/$(1)/outline.txt \
  HANDOFF_SETUP_MARGIN_PS=$(HANDOFF_SETUP_MARGIN_PS) HANDOFF_HOLD_MARGIN_PS=$(HANDOFF_HOLD_MARGIN_PS) \
  openroad -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/handoff_model.tcl > $(6) 2>&1

# $(1) layout, $(2) abstract, $(3) cell, $(4) log
handoff_gds_session = python3 checks/handoff_gds.py --gds $(1) --lef $(2) --cell $(3) > $(4) 2>&1

handoff_verdict = $$(grep -x 'HANDOFF $(2) [A-Z]* .*' $(1) | cut -d' ' -f3)

.PHONY: handoff-check $(addprefix handoff-check-gds-,$(HANDOFF_LEVELS)) \
        $(addprefix handoff-check-sdc-,$(HANDOFF_LEVELS)) $(addprefix handoff-check-model-,$(HANDOFF_SLICES))
handoff-check: $(addprefix handoff-check-gds-,$(HANDOFF_LEVELS)) \
  $(addprefix handoff-check-sdc-,$(HANDOFF_LEVELS)) $(addprefix handoff-check-model-,$(HANDOFF_SLICES))

# Each GDS must hold the level's cell alone, as large as its abstract.
$(addprefix handoff-check-gds-,$(HANDOFF_LEVELS)): handoff-check-gds-%:
	@mkdir -p $(HANDOFF_WORK)/$*
	@$(call handoff_gds_session,$(HANDOFF_DIR)/$*/$*.gds,$(HANDOFF_DIR)/$*/$*.lef,$(call handoff_module,$*),$(HANDOFF_WORK)/$*/check_gds.log); \
	  status=$$?; \
	  grep -h -E '^(FAULT|GDS|HANDOFF GDS)' $(HANDOFF_WORK)/$*/check_gds.log; \
	  test $$status = 0 && test "$(call handoff_verdict,$(HANDOFF_WORK)/$*/check_gds.log,GDS)" = PASS

$(addprefix handoff-check-sdc-,$(HANDOFF_LEVELS)): handoff-check-sdc-%: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_WORK)/$*
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/$*/check_sdc_$$mode.log; \
	  $(call handoff_sdc_session,$*,$(HANDOFF_DIR)/$*/$*_$$mode.sdc,$$log) || status=1; \
	  grep -h -E '^(FAULT|SLACK|HANDOFF SDC)' $$log; \
	  test "$(call handoff_verdict,$$log,SDC)" = PASS || status=1; \
	done; \
	test $$status = 0

$(addprefix handoff-check-model-,$(HANDOFF_SLICES)): handoff-check-model-%: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_WORK)/$*
	python3 checks/handoff_wrapper.py --netlist $(HANDOFF_DIR)/$*/$*.v --module aim_slice \
	  --top slice_wrapper --out $(HANDOFF_WORK)/$*/wrapper.v
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  table=$(HANDOFF_WORK)/$*/ports_$$corner.tsv; \
	  rm -f $$table; \
	  $(call handoff_ports_session,$*,$$corner,$$table,$(HANDOFF_WORK)/$*/ports_$$corner.log) || status=1; \
	  grep -q -x "HANDOFF PORTS DONE $$corner [0-9]* rows" $(HANDOFF_WORK)/$*/ports_$$corner.log || { \
	    grep -h '^HANDOFF PORTS' $(HANDOFF_WORK)/$*/ports_$$corner.log; status=1; continue; }; \
	  log=$(HANDOFF_WORK)/$*/model_$$corner.log; \
	  $(call handoff_model_session,$*,$$corner,$(HANDOFF_DIR)/$*/$*.lef,$(HANDOFF_DIR)/$*/$*_$$corner.lib,$$table,$$log) || status=1; \
	  grep -h -E '^(FAULT|PINS|STRAPS|NOTCH|WORST|HANDOFF MODEL)' $$log; \
	  test "$(call handoff_verdict,$$log,MODEL)" = PASS || status=1; \
	done; \
	test $$status = 0

# EXPECTED FAILURES
# A constraint file that sources a helper, an abstract whose VSS pin is a
# signal, the fast model timed against the slow layout and the tile's GDS
# taken for the compactor must each fail with the check's own verdict.
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad

.PHONY: handoff-check-bad
handoff-check-bad: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/handoff_bad/source_helper.sed $(HANDOFF_DIR)/probe_tile/probe_tile_func.sdc > $(HANDOFF_BAD_DIR)/probe_tile_func.sdc
	! cmp -s $(HANDOFF_DIR)/probe_tile/probe_tile_func.sdc $(HANDOFF_BAD_DIR)/probe_tile_func.sdc
	! $(call handoff_sdc_session,probe_tile,$(HANDOFF_BAD_DIR)/probe_tile_func.sdc,$(HANDOFF_BAD_DIR)/sdc.log)
	grep -q '^FAULT line [0-9]* calls outside the file: source' $(HANDOFF_BAD_DIR)/sdc.log
	test "$(call handoff_verdict,$(HANDOFF_BAD_DIR)/sdc.log,SDC)" = FAIL
	sed -f tests/cases/handoff_bad/vss_signal.sed $(HANDOFF_DIR)/aim_slice/aim_slice.lef > $(HANDOFF_BAD_DIR)/aim_slice.lef
	! cmp -s $(HANDOFF_DIR)/aim_slice/aim_slice.lef $(HANDOFF_BAD_DIR)/aim_slice.lef
	! $(call handoff_model_session,aim_slice,slow,$(HANDOFF_BAD_DIR)/aim_slice.lef,$(HANDOFF_DIR)/aim_slice/aim_slice_slow.lib,$(HANDOFF_WORK)/aim_slice/ports_slow.tsv,$(HANDOFF_BAD_DIR)/lef.log)
	grep -q '^FAULT VSS is no GROUND pin' $(HANDOFF_BAD_DIR)/lef.log
	test "$(call handoff_verdict,$(HANDOFF_BAD_DIR)/lef.log,MODEL)" = FAIL
	! $(call handoff_model_session,aim_slice,slow,$(HANDOFF_DIR)/aim_slice/aim_slice.lef,$(HANDOFF_DIR)/aim_slice/aim_slice_fast.lib,$(HANDOFF_WORK)/aim_slice/ports_slow.tsv,$(HANDOFF_BAD_DIR)/corner.log)
	grep -q "^FAULT .* setup: the model's slack differs" $(HANDOFF_BAD_DIR)/corner.log
	test "$(call handoff_verdict,$(HANDOFF_BAD_DIR)/corner.log,MODEL)" = FAIL
	! $(call handoff_gds_session,$(HANDOFF_DIR)/probe_tile/probe_tile.gds,$(HANDOFF_DIR)/compactor/compactor.lef,compactor,$(HANDOFF_BAD_DIR)/gds.log)
	grep -q '^FAULT top cells are probe_tile, not compactor alone' $(HANDOFF_BAD_DIR)/gds.log
	test "$(call handoff_verdict,$(HANDOFF_BAD_DIR)/gds.log,GDS)" = FAIL
	@grep -h -E '^(FAULT|HANDOFF)' $(HANDOFF_BAD_DIR)/sdc.log $(HANDOFF_BAD_DIR)/lef.log $(HANDOFF_BAD_DIR)/corner.log \
	  $(HANDOFF_BAD_DIR)/gds.log | cut -c1-100
	@echo "handoff-check-bad: rejected as expected"

# INTEGRATION TABLES
# The tables of the integration notes, from the hand-off views and the
# model checks. The run names go into the text, so they must be given
# again for other databases.
HANDOFF_RUN_aim_slice   ?= aim_slice route 21 close
HANDOFF_RUN_aim_slice_b ?= stepping-B ECO 7

.PHONY: doc-integration
doc-integration:
	python3 flow/common/handoff_tables.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --run "aim_slice=$(HANDOFF_RUN_aim_slice)" --run "aim_slice_b=$(HANDOFF_RUN_aim_slice_b)" \
	  --out doc/integration_views.rst
