# Small layout for the power breakdown cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_tx.g_encoder\[0\].u_encoder.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - u_rx.u_crossbar.out_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 8100 1620 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2400 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3600 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_tx.g_encoder\[0\].u_encoder.state_reg CLK )
      ( u_rx.u_crossbar.out_reg CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( u_tx.g_encoder\[0\].u_encoder.state_reg D ) + USE SIGNAL ;
    - state ( u_tx.g_encoder\[0\].u_encoder.state_reg QN ) ( u_rx.u_crossbar.out_reg D ) + USE SIGNAL ;
    - net3 ( u_rx.u_crossbar.out_reg QN ) ( output1 A ) + USE SIGNAL ;
    - data_out ( output1 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
