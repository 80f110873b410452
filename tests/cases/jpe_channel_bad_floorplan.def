VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jpe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2180640 430920 ) ;
COMPONENTS 4 ;
  - bank0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 239580 ) N ;
  - bank1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 442080 239580 ) N ;
  - table_a RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 874080 366560 ) N ;
  - table_b RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 874080 0 ) S ;
END COMPONENTS
PINS 3 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + FIXED ( 400 129780 ) N ;
  - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + FIXED ( 400 140280 ) N ;
  - edge_out[0] + NET edge_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + FIXED ( 2180240 10080 ) N ;
END PINS
NETS 3 ;
  - clk_core ( PIN clk_core ) + USE SIGNAL ;
  - bist_en ( PIN bist_en ) + USE SIGNAL ;
  - edge_out[0] ( PIN edge_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
