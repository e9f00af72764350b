# COMPACTOR TIMING ECO
# flow/compactor/eco.tcl runs in laypnr on the routed compactor and leaves
# 5_route.odb and .sdc in the eco variant of its layout. The flow's finish,
# GDS merge and abstract then run on that variant. eco-compactor works in
# COMPACTOR_ECO_WORK and installs nothing. install-eco-compactor copies the
# layout and abstract to build/compactor for sign-off and the top level.
COMPACTOR_ECO_WORK   ?= $(call layout_work,compactor)
COMPACTOR_ECO_START  ?= $(call layout_results,compactor)/6_final.odb
COMPACTOR_ECO_MARGIN ?= 10
COMPACTOR_ECO_HOLD   ?= 3
COMPACTOR_ECO_ROUNDS ?= 3
# Delay cell ahead of each value register lane gate's clock pin
COMPACTOR_ECO_LANE_CLOCK_CELL ?= BUFx2_ASAP7_75t_R
# The repair's result depends on the thread count, so the count is fixed.
COMPACTOR_ECO_CORES  ?= 2
compactor_eco_results = $(COMPACTOR_ECO_WORK)/results/asap7/compactor/eco
compactor_eco_logs    = $(COMPACTOR_ECO_WORK)/logs/asap7/compactor/eco
compactor_eco_flow    = $(call layout_flow,compactor) WORK_HOME=$(COMPACTOR_ECO_WORK) FLOW_VARIANT=eco

# One ECO run: start database, work folder
compactor_eco_run = mkdir -p $(2)/results/asap7/compactor/eco $(2)/logs/asap7/compactor/eco && \
  $(compactor_eco_flow) WORK_HOME=$(2) ECO_START=$(abspath $(1)) ECO_OUT=$(2)/results/asap7/compactor/eco \
    ECO_SETUP_MARGIN=$(COMPACTOR_ECO_MARGIN) ECO_HOLD_MARGIN=$(COMPACTOR_ECO_HOLD) ECO_ROUNDS=$(COMPACTOR_ECO_ROUNDS) \
    ECO_LANE_CLOCK_CELL=$(COMPACTOR_ECO_LANE_CLOCK_CELL) \
    RUN_SCRIPT=$(LAYOUT_ROOT)/flow/compactor/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run > /dev/null && \
  grep -E 'FLW-050[0-9]|^(worst slack|tns)|^(Before|After) the ECO' $(2)/logs/asap7/compactor/eco/5_4_eco.log && \
  ! grep -E '^\[ERROR|^Error' $(2)/logs/asap7/compactor/eco/5_4_eco.log && \
  test -f $(2)/results/asap7/compactor/eco/5_route.odb

.PHONY: eco-compactor eco-compactor-bad abstract-eco-compactor install-eco-compactor
# A LAYOUT_CORES on make's command line wins over a plain target value,
# so the ECO's count is set with override.
eco-compactor eco-compactor-bad abstract-eco-compactor: override LAYOUT_CORES = $(COMPACTOR_ECO_CORES)

eco-compactor: $(COMPACTOR_ECO_START)
	$(call compactor_eco_run,$(COMPACTOR_ECO_START),$(COMPACTOR_ECO_WORK))
	$(compactor_eco_flow) do-finish do-gds

# The ECO's own result has no RVT lane gate left, and the ECO must stop on
# it with its own message rather than repair it a second time.
COMPACTOR_ECO_BAD := $(LAYOUT_ROOT)/build/eco_bad/compactor

eco-compactor-bad: $(compactor_eco_results)/6_final.odb
	rm -rf $(COMPACTOR_ECO_BAD)
	! { $(call compactor_eco_run,$<,$(COMPACTOR_ECO_BAD)); } > $(COMPACTOR_ECO_BAD).log 2>&1
	grep -q 'FLW-0504.*No RVT lane gate' $(COMPACTOR_ECO_BAD)/logs/asap7/compactor/eco/5_4_eco.log
	test ! -f $(COMPACTOR_ECO_BAD)/results/asap7/compactor/eco/5_route.odb

# One session for each corner, as for abstract-compactor
abstract-eco-compactor:
	for pair in $(abstract_corners); do \
	  rm -f $(compactor_eco_results)/compactor_$${pair##*:}.lib; \
	  $(compactor_eco_flow) CORNERS= CORNER=$${pair%%:*} ABSTRACT_SOURCE=6_final \
	    ABSTRACT_VIEW=$${pair##*:} RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$${pair##*:} run > /dev/null; \
	  test -f $(compactor_eco_results)/compactor_$${pair##*:}.lib || exit 1; \
	done
	test -f $(compactor_eco_results)/compactor.lef

install-eco-compactor:
	@mkdir -p $(LAYOUT_ROOT)/build/compactor/abstract
	cp $(compactor_eco_results)/6_final.def $(LAYOUT_ROOT)/build/compactor/final.def
	cp $(compactor_eco_results)/6_final.gds $(LAYOUT_ROOT)/build/compactor/final.gds
	for view in slow typical fast; do \
	  cp $(compactor_eco_results)/compactor_$$view.lib $(LAYOUT_ROOT)/build/compactor/abstract/ || exit 1; \
	done
	cp $(compactor_eco_results)/compactor_slow.lib $(LAYOUT_ROOT)/build/compactor/abstract/compactor.lib
	cp $(compactor_eco_results)/compactor.lef $(LAYOUT_ROOT)/build/compactor/abstract/compactor.lef

# SIGNED-OFF COMPACTOR
# The compactor is signed off after its ECO, so the routed layout is taken
# through it and the ECO's layout and views are installed for sign-off and
# the top level.
.PHONY: signed-compactor
signed-compactor: final-compactor
	$(MAKE) --no-print-directory eco-compactor
	$(MAKE) --no-print-directory abstract-eco-compactor
	$(MAKE) --no-print-directory install-eco-compactor
