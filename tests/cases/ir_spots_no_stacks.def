VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oldmeldrum_ack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 1 ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_R + PLACED ( 44300 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 12000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 20000 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 40000 20000 ) ( 40000 40000 )
      NEW M4 0 + SHAPE STRIPE ( 40000 30000 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 40000 30000 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 40000 30000 ) VIA23_1_3_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 35000 20000 ) ( 35000 40000 )
      NEW M4 0 + SHAPE STRIPE ( 35000 30270 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 35000 30270 ) VIA34_1_2_58_52 ;
END SPECIALNETS
END DESIGN
