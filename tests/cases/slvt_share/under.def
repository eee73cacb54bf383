VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_under ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
# Two of ten logic cells are SLVT (20%).
COMPONENTS 17 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 5292 0 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 5292 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4968 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 5076 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 4968 270 ) FS ;
    - inv_fast INVx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - nand_fast NAND2xp5_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - and_0 AND2x2_ASAP7_75t_L + PLACED ( 1242 0 ) N ;
    - and_1 AND2x2_ASAP7_75t_L + PLACED ( 1566 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
END COMPONENTS
END DESIGN
