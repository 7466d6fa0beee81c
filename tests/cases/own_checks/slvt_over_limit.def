# SLVT above the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - cell_5 INVx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - cell_7 NAND2xp5_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - cell_8 NAND2xp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - cell_9 NAND2xp5_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - cell_10 TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - cell_11 TAPCELL_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
END DESIGN
