# A top-level floorplan with one fault of each kind that the floorplan check
# must find: u_tile2 is 24 um from the compactor, u_tile3 is turned R90, a
# buffer stands in the notch, an ingest pin is on the north edge, core_clk
# is on the west edge, the supply pins are on M6 and no scan chain exists.
set def [open $::env(CASE_DEF) w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aim_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 476000 0 ) ( 476000 133000 ) ( 240000 133000 ) ( 240000 295000 ) ( 0 295000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_compactor compactor + FIXED ( 12000 6000 ) N ;
    - u_tile0 probe_tile + FIXED ( 12000 168000 ) N ;
    - u_tile1 probe_tile + FIXED ( 125040 168000 ) N ;
    - u_tile2 probe_tile + FIXED ( 252000 6000 ) FS ;
    - u_tile3 probe_tile + FIXED ( 365000 6000 ) W ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 300000 200000 ) N ;
END COMPONENTS
PINS 4 ;
    - in_val_tdata[0] + NET in_val_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 50012 294958 ) N ;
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
    - in_val_tdata[0] ( PIN in_val_tdata[0] ) ( u_tile0 deal_key[0] ) ;
    - core_clk ( PIN core_clk ) ( u_tile0 core_clk ) ;
END NETS
END DESIGN}
close $def
