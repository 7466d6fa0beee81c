# SLVT exactly at the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_at_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - cell_11 INVx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
    - cell_12 INVx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - cell_13 INVx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
    - cell_14 INVx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - cell_15 INVx1_ASAP7_75t_L + PLACED ( 9180 1080 ) N ;
    - cell_16 INVx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - cell_17 NAND2xp5_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - cell_18 NAND2xp5_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - cell_19 NAND2xp5_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - cell_20 NAND2xp5_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - cell_21 NAND2xp5_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - cell_22 NAND2xp5_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - cell_23 NAND2xp5_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - cell_24 NAND2xp5_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - cell_25 TAPCELL_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - cell_26 FILLERxp5_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - cell_27 DECAPx1_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
END COMPONENTS
END DESIGN
