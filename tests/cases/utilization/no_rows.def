VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_no_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 756 ) ;
# Without rows the core cannot be read, so the check must stop.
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
