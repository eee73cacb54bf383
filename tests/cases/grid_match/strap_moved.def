VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 2 ;
    - via1_2_15840_18_1_440_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 440  ;
    - via6_7_544_544_7_7_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48  + ENCLOSURE 11 16 16 11  + ROWCOL 7 7  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 18000 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 18000 2160 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10080 2160 ) via1_2_15840_18_1_440_36_36
      NEW M5 216 + SHAPE STRIPE ( 2565 2160 ) ( 2565 7830 )
      NEW M5 216 + SHAPE STRIPE ( 5805 2160 ) ( 5805 7830 )
      NEW M6 544 + SHAPE STRIPE ( 2160 3890 ) ( 18000 3890 )
      NEW M7 544 + SHAPE STRIPE ( 3780 0 ) ( 3780 10000 )
      NEW M6 0 + SHAPE STRIPE ( 3780 3890 ) via6_7_544_544_7_7_80_80 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 18000 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 18000 2430 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10080 2430 ) via1_2_15840_18_1_440_36_36
      NEW M5 216 + SHAPE STRIPE ( 3375 2160 ) ( 3375 7830 )
      NEW M5 216 + SHAPE STRIPE ( 8235 2160 ) ( 8235 7830 )
      NEW M6 544 + SHAPE STRIPE ( 2160 7670 ) ( 18000 7670 )
      NEW M7 544 + SHAPE STRIPE ( 7020 0 ) ( 7020 10000 )
      NEW M6 0 + SHAPE STRIPE ( 7020 7670 ) via6_7_544_544_7_7_80_80 ;
END SPECIALNETS
END DESIGN
