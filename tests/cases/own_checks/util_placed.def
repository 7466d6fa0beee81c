# Layout past the floorplan, with placed cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_placed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - cell_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - cell_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - cell_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - cell_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - cell_4 INVx1_ASAP7_75t_R ;
    - cell_5 INVx1_ASAP7_75t_R ;
    - cell_6 INVx1_ASAP7_75t_R ;
    - cell_7 NAND2xp5_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
