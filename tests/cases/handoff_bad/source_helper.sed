1i\
source helper.tcl
