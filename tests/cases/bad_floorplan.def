VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 982800 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_bank0 RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 100320 200340 ) N ;
- u_bank1 RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 100320 400680 ) N ;
END COMPONENTS
PINS 1 ;
- cs_req_valid + NET cs_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -200 -100 ) ( 0 100 ) + PLACED ( 1000000 500220 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 600000 ) ( 1000000 600000 ) ;
END SPECIALNETS
NETS 1 ;
- cs_req_valid ( PIN cs_req_valid ) ;
END NETS
END DESIGN
