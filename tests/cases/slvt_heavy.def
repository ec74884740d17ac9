VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_d TAPCELL_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_e FILLER_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
