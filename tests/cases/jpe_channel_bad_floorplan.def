VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jpe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2468640 419580 ) ;
COMPONENTS 4 ;
  - bank0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10500 228240 ) N ;
  - bank1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 442500 228240 ) N ;
  - table_a RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 874500 355220 ) N ;
  - table_b RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1674180 355220 ) S ;
END COMPONENTS
PINS 3 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + FIXED ( 400 120120 ) N ;
  - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + FIXED ( 400 130200 ) N ;
  - edge_out[0] + NET edge_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + FIXED ( 2468240 10080 ) N ;
END PINS
NETS 3 ;
  - clk_core ( PIN clk_core ) + USE SIGNAL ;
  - bist_en ( PIN bist_en ) + USE SIGNAL ;
  - edge_out[0] ( PIN edge_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
