VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 84 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - root sg13g2_buf_16 + PLACED ( 960 3780 ) N ;
    - leaf sg13g2_buf_4 + PLACED ( 14400 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 960 7560 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 7560 ) FS ;
    - data_reg sg13g2_dfrbpq_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 15120 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20160 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 25200 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 10080 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 40320 10080 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK ;
    - trunk ( root X ) ( leaf A ) + USE CLOCK ;
    - leaf_clk ( leaf X ) ( data_reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) ( data_reg RESET_B ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( hold1 A ) + USE SIGNAL ;
    - delayed ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - delayed_more ( hold2 X ) ( data_reg D ) + USE SIGNAL ;
    - out_data ( PIN out_data ) ( data_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
