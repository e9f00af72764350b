# Turns the named output ports of the top module into plain wires and drops
# physical-only cells, which have no Liberty function.
lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

set kept {}
set in_top 0
foreach statement [split $text ";"] {
  if {[regexp {(?:^|\n)\s*endmodule} $statement]} {
    set in_top 0
  }
  if {[regexp {(?:^|\n)\s*module\s+([^\s(]+)} $statement -> name]} {
    set in_top [expr {$name eq $top}]
    if {$in_top} {
      foreach port $ports {
        regsub -all "\\m$port\\M\\s*,\\s*" $statement "" statement
        regsub -all ",\\s*\\m$port\\M" $statement "" statement
      }
    }
  }
  if {$in_top && [regexp {^\s*output\s.*?(\S+)\s*$} $statement -> name] && $name in $ports} {
    regsub {output} $statement "wire" statement
  }
  if {[regexp {^\s*(TAPCELL|FILLER|DECAP)\S*\s} $statement]} {
    continue
  }
  lappend kept $statement
}

set channel [open $target w]
puts -nonewline $channel [join $kept ";"]
close $channel
