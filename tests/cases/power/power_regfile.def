# Register file driving a port, for the power breakdown cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_regfile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_rx.g_stream\[0\].u_deskew.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 10000 5000 ) N ;
    - u_rx.g_stream\[0\].u_deskew.u_read.out_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_rx.g_stream\[0\].u_deskew.u_read.data_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3600 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_rx.g_stream\[0\].u_deskew.u_buffer.u_macro rclk )
      ( u_rx.g_stream\[0\].u_deskew.u_read.data_reg CLK ) + USE CLOCK ;
    - read_data ( u_rx.g_stream\[0\].u_deskew.u_buffer.u_macro rdata_out[0] )
      ( u_rx.g_stream\[0\].u_deskew.u_read.out_buffer A ) ( u_rx.g_stream\[0\].u_deskew.u_read.data_reg D )
      + USE SIGNAL ;
    - data_out ( u_rx.g_stream\[0\].u_deskew.u_read.out_buffer Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
