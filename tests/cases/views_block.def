VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9784 -144 ) ( 9784 144 )
        + FIXED ( 10000 8000 ) N ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + PLACED ( 5004 0 ) N ;
    - a[1] + NET a[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 6000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + PLACED ( 10008 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 216 1080 ) ( 19784 1080 )
      NEW M6 288 + SHAPE STRIPE ( 216 8000 ) ( 19784 8000 ) ;
END SPECIALNETS
NETS 3 ;
    - a[0] ( PIN a[0] ) ( buffer A )
      + ROUTED M3 ( 5004 0 ) ( * 1200 ) via2
      NEW M2 ( 5004 1200 ) ( 4950 * ) ;
    - a[1] ( PIN a[1] ) ( buffer Y )
      + ROUTED M5 ( 6000 0 ) ( * 2400 ) via4
      NEW M4 ( 6000 2400 ) ( 5100 * ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
