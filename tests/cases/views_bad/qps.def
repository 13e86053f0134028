VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5616 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -2200 ) ( 800 2200 )
        + FIXED ( 3000 2700 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -2200 ) ( 800 2200 )
        + FIXED ( 7800 2700 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1740 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2700 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 10758 2700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10800 0 )
      NEW M9 1600 + SHAPE STRIPE ( 3000 500 ) ( 3000 4900 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2700 ) ( 10800 2700 )
      NEW M9 1600 + SHAPE STRIPE ( 7800 500 ) ( 7800 4900 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M4 ( 0 1740 ) ( 2000 * )
      NEW M3 ( 2000 1740 ) ( * 2700 ) ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED M4 ( 0 2700 ) ( 2000 * ) ;
    - y ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 8000 2700 ) ( 10800 * ) ;
END NETS
END DESIGN
