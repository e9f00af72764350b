LEVELS := probe_tile compactor aim_slice

include tools/synth.mk
