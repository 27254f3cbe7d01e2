VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mda_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3093120 0 ) ( 3093120 1103760 ) ( 1546560 1103760 ) ( 1546560 2207520 ) ( 0 2207520 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 6395 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 11520 2192400 FS DO 3176 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 701040 1971410 ) S ;
    - u_bank3.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 701040 43020 ) FS ;
    - u_corr1 mda_corr + FIXED ( 16520 66820 ) N ;
    - u_near_bank sg13g2_buf_1 + PLACED ( 900000 272000 ) N ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 1400000 1150000 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 1420000 1150000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 1545850 1123920 ) N ;
    - lk_data[0] + NET lk_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 500000 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 490000 500 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) ;
    - chain_0 ( u_first Q ) ( u_second SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second Q ) ;
END NETS
END DESIGN
