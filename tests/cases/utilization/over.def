VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 756 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 40 BY 1 STEP 54 0 ;
# The core is 2.16 x 0.54 um. Logic cells take 0.904 um2 of its 1.166 um2
# (77.5%), and the four taps would add 0.117 um2.
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 108 108 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 108 378 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 216 108 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 216 378 ) FS ;
    - and_0 AND2x2_ASAP7_75t_L + PLACED ( 1566 108 ) N ;
    - and_1 AND2x2_ASAP7_75t_L + PLACED ( 1566 378 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 2160 108 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 2160 378 ) FS ;
END COMPONENTS
END DESIGN
