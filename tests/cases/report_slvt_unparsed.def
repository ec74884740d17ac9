VERSION 5.8 ;
DESIGN report_slvt_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL
    + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
