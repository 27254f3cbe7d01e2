VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mda_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 611520 1020600 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 1234 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 1009260 FS DO 1234 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_surface_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 9600 821700 ) FS ;
    - u_stray sg13g2_buf_1 + PLACED ( 200160 818000 ) N ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 500160 7560 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 520320 7560 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 560640 500 ) N ;
    - rd_a_data[0] + NET rd_a_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 300000 1020100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 540480 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 538560 500 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
    - rd_a_data[0] ( PIN rd_a_data[0] ) ( u_stray A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) + USE SIGNAL ;
    - chain_0 ( u_first Q ) ( u_second SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_second Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
