VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stonefish_btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345490 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 49950 N DO 6398 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 340000 49950 ) N ;
    - far_register DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 49950 ) N ;
    - near_register DFFHQNx1_ASAP7_75t_R + PLACED ( 338000 49950 ) N ;
    - report_inverter INVx1_ASAP7_75t_R + PLACED ( 343000 49950 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 345340 40000 ) N ;
    - dp_override[0] + NET dp_override[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 345340 50000 ) N ;
    - dp_report[0] + NET dp_report[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 345340 51000 ) N ;
    - resolve_data[5] + NET resolve_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 170000 150 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( far_register CLK ) ( near_register CLK ) + USE CLOCK ;
    - dp_override[0] ( PIN dp_override[0] ) ( port_buffer A ) + USE SIGNAL ;
    - override_in ( port_buffer Y ) ( far_register D ) + USE SIGNAL ;
    - report_out ( near_register QN ) ( report_inverter A ) + USE SIGNAL ;
    - dp_report[0] ( PIN dp_report[0] ) ( report_inverter Y ) + USE SIGNAL ;
END NETS
END DESIGN
