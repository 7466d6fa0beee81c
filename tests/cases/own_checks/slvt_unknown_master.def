# A master outside the kit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_unknown_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SRAM + PLACED ( 1620 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
