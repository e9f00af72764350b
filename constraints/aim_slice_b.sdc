# STEPPING
# Stepping B keeps every constraint of stepping A. The stepping-A file raises
# the ingest input delay to 450 ps and the results' output delay to 550 ps
# when STEPPING is B.
set ::env(STEPPING) B
source [file join [file dirname [file normalize [info script]]] aim_slice.sdc]
