VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147744 99090 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2736 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - way0 fakeram_256x128 + FIXED ( 0 6480 ) FN + HALO 1000 1000 1000 1000 ;
    - way1 fakeram_256x128 + FIXED ( 23706 6480 ) N + HALO 1000 1000 1000 1000 ;
    - way2 fakeram_256x128 + FIXED ( 55000 6480 ) FN + HALO 1000 1000 1000 1000 ;
    - way3 fakeram_256x128 + FIXED ( 78706 6480 ) N + HALO 1000 1000 1000 1000 ;
    - l1 fakeram7_64x256 + FIXED ( 96416 25920 ) FN + HALO 1000 1000 1000 1000 ;
    - fast_one BUFx2_ASAP7_75t_SL + PLACED ( 135000 0 ) N ;
    - fast_two BUFx2_ASAP7_75t_SL + PLACED ( 136998 0 ) N ;
    - slow_one BUFx2_ASAP7_75t_R + PLACED ( 138996 0 ) N ;
END COMPONENTS
PINS 1 ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 147594 50000 ) N ;
END PINS
NETS 3 ;
    - lookup_valid ( PIN lookup_valid ) ( fast_one A ) ;
    - fast_net ( fast_one Y ) ( fast_two A ) ;
    - slow_net ( fast_two Y ) ( slow_one A ) ;
END NETS
END DESIGN
