# Small clock trees with the fabric registers taken out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_fabric_cut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - register_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - register_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
    - register_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
    - register_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1350 ) N ;
    - regfile fakeregfile_64x64 + FIXED ( 10800 1080 ) FS ;
    - fabric_buffer BUFx4_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2300 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;
    - clk_leaf ( clock_buffer Y ) ( register_0 CLK ) ( register_1 CLK ) ( register_2 CLK ) ( register_3 CLK ) ( regfile rclk ) ( regfile wclk ) + USE CLOCK ;
    - clk_fabric ( PIN clk_fabric ) ( fabric_buffer A ) + USE CLOCK ;
    - fabric_leaf ( fabric_buffer Y ) + USE CLOCK ;
END NETS
END DESIGN
