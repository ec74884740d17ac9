VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oldmeldrum_ack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
VIAS 3 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 14 ;
    - bank_gen\[0\].u_bank.g_context\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 5000 20000 ) FN ;
    - bank_gen\[0\].u_bank.g_context\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 70000 20000 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_R + PLACED ( 46600 30000 ) N ;
    - clkbuf_1_core_clk BUFx12f_ASAP7_75t_R + PLACED ( 24000 30270 ) FS ;
    - u_bank.head_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 41500 30000 ) N ;
    - u_bank.tail_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 53500 30000 ) N ;
    - u_bank.next_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 37500 30270 ) FS ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 47800 30000 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 40100 30000 ) N ;
    - FILLER_0_3 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 30000 ) N ;
    - FILLER_0_4 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 50000 30000 ) N ;
    - FILLER_1_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 35000 30270 ) FS ;
    - FILLER_1_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 55100 30270 ) FS ;
    - TAP_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 22000 30000 ) N ;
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
        + FIXED ( 20000 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 30000 20000 ) ( 30000 40000 )
      NEW M5 120 + SHAPE STRIPE ( 40000 20000 ) ( 40000 40000 )
      NEW M5 120 + SHAPE STRIPE ( 50000 20000 ) ( 50000 40000 )
      NEW M5 0 + SHAPE STRIPE ( 30000 30000 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 30000 30000 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 30000 30000 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 30000 30000 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 40000 30000 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 40000 30000 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 40000 30000 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 50000 30000 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 50000 30000 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 50000 30000 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 45000 30540 ) VIA45_1_2_58_58
      NEW M2 18 + SHAPE FOLLOWPIN ( 20000 30000 ) ( 70000 30000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 20000 30540 ) ( 70000 30540 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 35000 20000 ) ( 35000 40000 )
      NEW M5 120 + SHAPE STRIPE ( 55000 20000 ) ( 55000 40000 )
      NEW M4 0 + SHAPE STRIPE ( 35000 30270 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 35000 30270 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 35000 30270 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 55000 30270 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 55000 30270 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 55000 30270 ) VIA23_1_3_36_36
      NEW M2 18 + SHAPE FOLLOWPIN ( 20000 30270 ) ( 70000 30270 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( clkbuf_0_core_clk A ) ;
END NETS
END DESIGN
