# The placed probe tile with two faults that the floorplan check must find:
# deal_key[0] is moved to the south edge, and pipe 0's first table is turned
# R180, which keeps its pins facing east but upside down.
set file [open $::env(CASE_SOURCE)]
set text [read $file]
close $file

set pin {(- deal_key\[0\] \+ NET .*?\+ FIXED \( )\d+ \d+( \) )N}
if { [regsub $pin $text {\150000 48\2N} text] != 1 } {
  puts stderr "deal_key\[0\] not found in $::env(CASE_SOURCE)"
  exit 1
}
set table {(g_pipe\\\[0\\\]\.u_pipe\.g_table\\\[0\\\]\.u_table\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FN}
if { [regsub $table $text {\1S} text] != 1 } {
  puts stderr "pipe 0's first table not found in $::env(CASE_SOURCE)"
  exit 1
}

set file [open $::env(CASE_DEF) w]
puts -nonewline $file $text
close $file
