# Faults planted against rev_a.def: the clock buffer and a register moved,
# an inverter resized and a buffer added (four of eight instances), db_valid
# moved, hw_ready east of a third of the die, hw_data[1] west of hw_data[0].
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 15000 ) ;
COMPONENTS 11 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 5000 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10216 5000 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
    - u_gate ICGx2_ASAP7_75t_R + PLACED ( 12000 5000 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - u_new BUFx2_ASAP7_75t_R + PLACED ( 8600 5000 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 8000 5270 ) FS ;
    - u_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 5270 ) FS ;
    - u_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 16216 5000 ) N ;
    - u_timer SDFHx1_ASAP7_75t_R + PLACED ( 18000 5000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15000 14958 ) N ;
    - tmr_clk + NET tmr_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15480 14958 ) N ;
    - db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12192 ) N ;
    - hw_valid + NET hw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 42 ) N ;
    - hw_ready + NET hw_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
    - hw_data[0] + NET hw_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4384 42 ) N ;
    - hw_data[1] + NET hw_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4192 42 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate CLK ) ( u_reg0 CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( u_reg1 CLK ) + USE CLOCK ;
    - tmr_clk ( PIN tmr_clk ) ( u_timer CLK ) + USE CLOCK ;
    - db_valid ( PIN db_valid ) ( u_and B ) + USE SIGNAL ;
    - hw_ready ( PIN hw_ready ) ( u_and A ) + USE SIGNAL ;
    - enable ( u_and Y ) ( u_reg0 D ) ( u_gate ENA ) + USE SIGNAL ;
    - data ( u_reg0 QN ) ( u_new A ) + USE SIGNAL ;
    - data_buffered ( u_new Y ) ( u_inv A ) + USE SIGNAL ;
    - hw_data[0] ( u_inv Y ) ( PIN hw_data[0] ) + USE SIGNAL ;
    - beat ( u_reg1 QN ) ( u_out A ) + USE SIGNAL ;
    - hw_data[1] ( u_out Y ) ( PIN hw_data[1] ) + USE SIGNAL ;
    - hw_valid ( u_timer QN ) ( PIN hw_valid ) + USE SIGNAL ;
END NETS
END DESIGN
