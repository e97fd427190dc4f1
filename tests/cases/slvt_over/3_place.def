VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retimer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 1080 ) ;
COMPONENTS 26 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_c AO21x1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_d SDFHx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_e INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_f BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_g NOR2xp33_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - u_h SDFHx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - u_i OA21x2_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_j TIELOx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 15120 0 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 17280 0 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 20520 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
END COMPONENTS
END DESIGN
