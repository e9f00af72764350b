VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 19 ;
    - u_tile0 tile + FIXED ( 30000 30000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 10000 10530 ) FS ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 10260 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - gate1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - gate2 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - gate3 NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - gate4 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - gate5 INVx1_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - gate6 NOR2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - gate7 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - gate8 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - gate9 AND2x2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - gate10 BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - flop4 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N + LAYER M4 ( -12 0 ) ( 12 84 ) ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N + LAYER M4 ( -12 0 ) ( 12 84 ) ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 30000 ) N + LAYER M4 ( -12 0 ) ( 12 84 ) ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 40000 ) N + LAYER M4 ( -12 0 ) ( 12 84 ) ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M4 ( 0 10000 ) ( 10000 * ) ;
    - clk_root ( clkbuf_0 Y ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M4 ( 10100 10570 ) ( 12000 * )
      NEW M3 ( 12000 10570 ) ( * 10300 ) ;
    - clk_leaf ( clkbuf_1 Y ) ( flop1 CLK ) ( flop2 CLK ) ( flop4 CLK ) ( u_tile0 clk ) + USE CLOCK
      + ROUTED M4 ( 12100 10300 ) ( 30000 * )
      NEW M3 ( 20100 10300 ) ( * 10400 )
      NEW M3 ( 14100 10300 ) ( * 10400 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( gate1 A ) + USE SIGNAL ;
    - chain_0 ( gate1 Y ) ( flop1 SI ) + USE SIGNAL ;
    - chain_1 ( flop1 QN ) ( flop2 SI ) ( gate3 A ) + USE SIGNAL ;
    - chain_2 ( flop2 QN ) ( u_tile0 scan_in ) ( gate3 B ) + USE SIGNAL ;
    - scan_out[0] ( u_tile0 scan_out ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( gate2 A ) ( flop1 D ) ( flop2 D ) ( flop3 D ) ( flop4 D ) + USE SIGNAL ;
    - data_1 ( gate2 Y ) ( gate4 A ) + USE SIGNAL ;
    - other_clock ( gate6 Y ) ( flop3 CLK ) + USE SIGNAL ;
    - logic_9 ( gate9 Y ) ( flop4 SI ) + USE SIGNAL ;
END NETS
END DESIGN
