VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 84 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 420
      + LAYER Metal2 WIDTH 400 SPACING 500
      + LAYER Metal3 WIDTH 400 SPACING 500
      + LAYER Metal4 WIDTH 400 SPACING 500
      + LAYER Metal5 WIDTH 400 SPACING 500
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root sg13g2_buf_16 + PLACED ( 960 3780 ) N ;
    - gate sg13g2_slgcp_1 + PLACED ( 9600 3780 ) N ;
    - leaf sg13g2_buf_4 + PLACED ( 19200 3780 ) N ;
    - data_reg sg13g2_dfrbpq_1 + PLACED ( 28800 3780 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 15120 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20160 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 25200 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 5040 ) N ;
    - in_enable + NET in_enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 7560 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 10080 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 40320 10080 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 0 15120 ) ( 1200 * ) ;
    - tap ( root X ) ( gate CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 ( 1400 4000 ) ( 10000 * ) ;
    - gated_clk ( gate GCLK ) ( leaf A ) + USE CLOCK
      + ROUTED Metal2 ( 12000 4000 ) ( 19400 * ) ;
    - leaf_clk ( leaf X ) ( data_reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) ( data_reg RESET_B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( gate SCE ) + USE SIGNAL ;
    - in_enable ( PIN in_enable ) ( gate GATE ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( data_reg D ) + USE SIGNAL ;
    - out_data ( PIN out_data ) ( data_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
