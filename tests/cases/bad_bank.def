VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 109890 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 0 109620 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - way0 fakeram_256x128 + FIXED ( 0 12960 ) N + HALO 1000 1000 1000 1000 ;
    - way1 fakeram_256x128 + FIXED ( 18738 12960 ) N + HALO 1000 1000 1000 1000 ;
    - way2 fakeram_256x128 + FIXED ( 40014 12960 ) FN + HALO 1000 1000 1000 1000 ;
    - way3 fakeram_256x128 + FIXED ( 60048 12960 ) N + HALO 1000 1000 1000 1000 ;
    - l1 fakeram7_64x256 + FIXED ( 80028 32400 ) FN ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 100008 2700 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 100008 5400 ) N ;
    - third SDFHx1_ASAP7_75t_R + PLACED ( 100008 8100 ) N ;
    - link BUFx2_ASAP7_75t_R + PLACED ( 17010 20250 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 119850 50000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 119850 52000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 119850 54000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + FIXED ( 119850 56000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + FIXED ( 119850 58000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + FIXED ( 119850 60000 ) N ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -150 ) ( 16 150 )
        + FIXED ( 60000 109740 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ;
    - ring_clk ( PIN ring_clk ) ( third CLK ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - first_out ( first QN ) ( second SI ) ;
    - second_out ( second QN ) ( link A ) ;
    - link_out ( link Y ) ( third SI ) ;
    - scan_out[0] ( third QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
