VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 93 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 93 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 15120 N DO 93 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 7680 18900 FS DO 93 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - first sg13g2_sdfrbp_1 + PLACED ( 7680 7560 ) N ;
    - second sg13g2_sdfrbp_1 + PLACED ( 30240 7560 ) N ;
    - driver sg13g2_buf_4 + PLACED ( 7680 11340 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 12000 500 ) N ;
    - fd_valid + NET fd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 59500 15000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -500 ) ( 100 500 )
        + FIXED ( 30000 29500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 20160 29500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 40320 29500 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - fd_valid ( PIN fd_valid ) ( driver A ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( driver X ) + USE SIGNAL
      + ROUTED Metal5 ( 9000 13000 ) ( 30000 * ) ( * 29500 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( first Q ) + USE SIGNAL ;
END NETS
END DESIGN
