VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + FIXED ( 5000 9984 ) N
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + FIXED ( 5000 16 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5040 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 3024 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10008 9958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 19000 1080 )
      NEW M2 18 + SHAPE STRIPE ( 1000 2160 ) ( 19000 2160 )
      NEW M6 544 + SHAPE STRIPE ( 1000 7560 ) ( 19000 7560 )
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;
END SPECIALNETS
NETS 3 ;
    - a_in ( PIN a_in ) + USE SIGNAL
      + ROUTED M4 ( 12 5040 ) ( 6000 5040 )
      NEW M3 ( 6000 5040 ) ( 6000 3024 ) ;
    - b_out ( PIN b_out ) + USE SIGNAL
      + ROUTED M4 ( 14000 3024 ) ( 19988 3024 ) ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED M5 ( 10008 6000 ) ( 10008 9988 ) ;
END NETS
END DESIGN
