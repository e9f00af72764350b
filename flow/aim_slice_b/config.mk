# Stepping B differs from stepping A only in the result pins, which move to
# the notch's vertical edge. Until the stepping-B ECO exists, this layout
# serves the trial global route of that pin placement.
export DESIGN_NICKNAME = aim_slice_b
export RESULT_EDGE     = notch
export STEPPING        = B

include $(dir $(lastword $(MAKEFILE_LIST)))../aim_slice/config.mk
