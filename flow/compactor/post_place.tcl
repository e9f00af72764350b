# SETUP REPAIR
# The stage only repairs slew and load, and the offset packer's retire
# decision (row-end consumed flags to the packer's consumed and base
# registers) is about twenty levels of x1 cells within 50 um. Setup is
# therefore repaired on the placed, estimated wires before the reports.
# scan_en is held low as in the function mode, because shift runs at a
# tenth of the rate.
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Held low, the scan_en tree has no timing, and the repair sized it down and
# took it apart (flow-mode slack from scan_en went to -507 ps). The tree is
# kept as placed until the repair after the clock tree, which times it.
set tree_nets {}
set tree_cells {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree_cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells $tree_cells]
detailed_placement
utl::info FLW 404 "Setup repaired with [llength $tree_cells] buffers of the scan_en tree held."

source $::env(LAYOUT_COMMON)/post_place.tcl
