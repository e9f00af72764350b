VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compactor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u_stage0 fakeram7_64x256 + PLACED ( 0 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 216 1080 ) N ;
    - pack_0 BUFx2_ASAP7_75t_SL + PLACED ( 432 1080 ) N ;
    - pack_1 AO32x1_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - pack_2 AO32x1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - pack_3 AO32x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - pack_4 AO32x1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - pack_5 AO32x1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - pack_6 AO32x1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - pack_7 AO32x1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - pack_8 AO32x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - pack_9 AO32x1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
END COMPONENTS
END DESIGN
