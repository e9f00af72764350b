# Puts a buffer on every signal port whose net reaches logic directly, not
# through a buffer or an inverter.
# Sign-off wants a buffer between each port and the logic, and the timing
# driven placement can rebuild the one that the flow gave a port.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic == 0} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  if {$added > 0} {
    detailed_placement
  }
  utl::info FLW 411 "Buffered $added ports that reached logic directly."
}
