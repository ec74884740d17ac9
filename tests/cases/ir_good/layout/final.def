VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oldmeldrum_ack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 4 ;
    - bank_gen\[0\].u_bank.g_context\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 5000 20000 ) FN ;
    - bank_gen\[0\].u_bank.g_context\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 70000 20000 ) N ;
    - u_arb.grant_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_R + PLACED ( 45000 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 12000 15000 ) N
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 17200 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 62000 15000 ) N ;
END PINS
END DESIGN
