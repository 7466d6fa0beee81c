# Floorplan at 57.5% and 1:1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - cell_0 DFFHQNx1_ASAP7_75t_R ;
    - cell_1 DFFHQNx1_ASAP7_75t_R ;
    - cell_2 INVx1_ASAP7_75t_R ;
    - cell_3 INVx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
