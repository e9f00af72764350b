VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aim_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 48 ;
    - u_tile0 probe_tile + PLACED ( 0 1080 ) N ;
    - u_tile1 probe_tile + PLACED ( 216 1080 ) N ;
    - u_tile2 probe_tile + PLACED ( 432 1080 ) N ;
    - u_tile3 probe_tile + PLACED ( 648 1080 ) N ;
    - u_compactor compactor + PLACED ( 864 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - deal_0 BUFx4_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - deal_1 BUFx4_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - deal_2 AND2x2_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - deal_3 AND2x2_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - deal_4 AND2x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - deal_5 AND2x2_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - deal_6 AND2x2_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - deal_7 AND2x2_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - deal_8 AND2x2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - deal_9 AND2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - deal_10 AND2x2_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - deal_11 AND2x2_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - deal_12 AND2x2_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - deal_13 AND2x2_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - deal_14 AND2x2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - deal_15 AND2x2_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - deal_16 AND2x2_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - deal_17 AND2x2_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - deal_18 AND2x2_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - deal_19 AND2x2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - deal_20 AND2x2_ASAP7_75t_R + PLACED ( 5616 1080 ) N ;
    - deal_21 AND2x2_ASAP7_75t_R + PLACED ( 5832 1080 ) N ;
    - deal_22 AND2x2_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - deal_23 AND2x2_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - deal_24 AND2x2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - deal_25 AND2x2_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - deal_26 AND2x2_ASAP7_75t_R + PLACED ( 6912 1080 ) N ;
    - deal_27 AND2x2_ASAP7_75t_R + PLACED ( 7128 1080 ) N ;
    - deal_28 AND2x2_ASAP7_75t_R + PLACED ( 7344 1080 ) N ;
    - deal_29 AND2x2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - deal_30 AND2x2_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - deal_31 AND2x2_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - deal_32 AND2x2_ASAP7_75t_R + PLACED ( 8208 1080 ) N ;
    - deal_33 AND2x2_ASAP7_75t_R + PLACED ( 8424 1080 ) N ;
    - deal_34 AND2x2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - deal_35 AND2x2_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - deal_36 AND2x2_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - deal_37 AND2x2_ASAP7_75t_R + PLACED ( 9288 1080 ) N ;
    - deal_38 AND2x2_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
    - deal_39 AND2x2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - deal_40 AND2x2_ASAP7_75t_R + PLACED ( 9936 1080 ) N ;
    - deal_41 AND2x2_ASAP7_75t_R + PLACED ( 10152 1080 ) N ;
END COMPONENTS
END DESIGN
