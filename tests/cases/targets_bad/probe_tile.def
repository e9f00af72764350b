VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - u_table0 fakeram_256x64 + PLACED ( 0 1080 ) N ;
    - u_seen fakeregfile_128x64 + PLACED ( 216 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 432 1080 ) N ;
    - FILLER_0_0 DECAPx4_ASAP7_75t_SL + PLACED ( 648 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
    - hash_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - hash_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - hash_2 XOR2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - hash_3 XOR2xp5_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - key_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - key_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - key_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - key_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - queue_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - queue_1 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
END COMPONENTS
END DESIGN
