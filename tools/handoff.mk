# TIMING MODELS AND ABSTRACT OF THE SLICE
# laypnr writes them from the routed database of each stepping, one session
# a corner, because with several corners loaded the fast model takes the
# slow delays. The abstract and the outline come with the slow session.
HANDOFF_VIEW_THREADS ?= 1

# $(1) stepping, $(2) corner
handoff_view = HANDOFF_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" \
  HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
  HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) \
  HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1)_flow.sdc \
  HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib \
  $(if $(filter slow,$(2)),HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef HANDOFF_OUTLINE=$(HANDOFF_WORK)/$(1)/outline.txt) \
  /usr/local/bin/laypnr -threads $(HANDOFF_VIEW_THREADS) -exit flow/common/handoff_views.tcl \
  > $(HANDOFF_WORK)/$(1)/views_$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1; }; \
  if grep -E '^(\[ERROR|Error)' $(HANDOFF_WORK)/$(1)/views_$(2).log; then exit 1; fi; \
  test -s $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib || exit 1
