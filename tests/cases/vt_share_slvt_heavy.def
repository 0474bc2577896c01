# Placement with a third of its logic cells in SLVT, a bad input of the threshold share check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heathfield ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_select.grant_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_select.grant_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_select.grant_2 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_select.grant_3 AND2x2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_select.grant_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_select.grant_5 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
