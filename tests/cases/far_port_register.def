# ============================================================================
# far_port_register.def
# Port registers of the distance check's bad cases
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stonefish_btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 353048 424080 ) ;
COMPONENTS 14 ;
    - u_bank0 btb_bank + FIXED ( 0 0 ) N ;
    - u_bank1 btb_bank + FIXED ( 201524 0 ) FN ;
    - u_bank2 btb_bank + FIXED ( 0 107520 ) N ;
    - u_bank3 btb_bank + FIXED ( 201524 107520 ) FN ;
    - u_bank4 btb_bank + FIXED ( 0 215040 ) N ;
    - u_bank5 btb_bank + FIXED ( 201524 215040 ) FN ;
    - u_bank6 btb_bank + FIXED ( 0 322560 ) N ;
    - u_bank7 btb_bank + FIXED ( 201524 322560 ) FN ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 199000 319380 ) N ;
    - far_register DFFHQNx1_ASAP7_75t_R + PLACED ( 170000 319380 ) N ;
    - near_register DFFHQNx1_ASAP7_75t_R + PLACED ( 197000 211950 ) N ;
    - report_inverter INVx1_ASAP7_75t_R + PLACED ( 199500 211950 ) N ;
    - resolve_buffer BUFx2_ASAP7_75t_R + PLACED ( 176000 1080 ) N ;
    - resolve_register DFFHQNx1_ASAP7_75t_R + PLACED ( 176000 40230 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 212040 ) N ;
    - dp_override[0] + NET dp_override[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 352898 319560 ) N ;
    - dp_report[0] + NET dp_report[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 352898 212040 ) N ;
    - resolve_data[0] + NET resolve_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 176016 150 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( far_register CLK ) ( near_register CLK ) ( resolve_register CLK ) + USE CLOCK ;
    - dp_override[0] ( PIN dp_override[0] ) ( port_buffer A ) + USE SIGNAL ;
    - override_in ( port_buffer Y ) ( far_register D ) + USE SIGNAL ;
    - report_out ( near_register QN ) ( report_inverter A ) + USE SIGNAL ;
    - dp_report[0] ( PIN dp_report[0] ) ( report_inverter Y ) + USE SIGNAL ;
    - resolve_data[0] ( PIN resolve_data[0] ) ( resolve_buffer A ) + USE SIGNAL ;
    - resolve_in ( resolve_buffer Y ) ( resolve_register D ) + USE SIGNAL ;
END NETS
END DESIGN
