VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - cell1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - cell4 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - cell5 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( cell5 CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( cell5 SI ) + USE SIGNAL ;
    - scan_out ( cell5 QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
