# A top-level floorplan with one fault of each kind that the floorplan check
# must find, built on the outline of the present partition sizes: u_tile2
# is moved 12 um east, u_tile3 is turned R90, a buffer stands in the notch,
# an ingest pin is on the north edge, core_clk is on the west edge, the
# supply pins are on M6 and no scan chain exists. The notch's routing
# blockage cannot be left out, because reading a polygon DIEAREA makes it.
set outline [exec python3 flow/aim_slice/outline.py --lefs $::env(CASE_LEFS) die]
set slots [exec python3 flow/aim_slice/outline.py --lefs $::env(CASE_LEFS) slots]
lassign $outline - - width - - notch_y notch_x - - height

proc dbu { value } {
  return [expr { round($value * 1000) }]
}

set points {}
foreach {x y} $outline {
  append points "( [dbu $x] [dbu $y] ) "
}
set components {}
foreach {name x y} $slots {
  set master [expr { $name == "u_compactor" ? "compactor" : "probe_tile" }]
  set orientation [dict get {u_compactor N u_tile0 N u_tile1 N u_tile2 FS u_tile3 W} $name]
  if { $name == "u_tile2" } {
    set x [expr { $x + 12 }]
  }
  append components "    - $name $master + FIXED ( [dbu $x] [dbu $y] ) $orientation ;\n"
}
append components "    - u_stray BUFx2_ASAP7_75t_R + PLACED ( [dbu [expr { $notch_x + 20 }]] [dbu [expr { $notch_y + 20 }]] ) N ;\n"

set def [open $::env(CASE_DEF) w]
puts $def "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN aim_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA $points;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
$components\END COMPONENTS
PINS 4 ;
    - in_val_tdata\[0\] + NET in_val_tdata\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 50012 [expr { [dbu $height] - 42 }] ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 100020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -272 -272 ) ( 272 272 ) + FIXED ( 100000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -272 -272 ) ( 272 272 ) + FIXED ( 100000 110000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - in_val_tdata\[0\] ( PIN in_val_tdata\[0\] ) ( u_tile0 deal_key\[0\] ) ;
    - core_clk ( PIN core_clk ) ( u_tile0 core_clk ) ;
END NETS
END DESIGN"
close $def
