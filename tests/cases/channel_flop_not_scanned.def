# level: channel
# expect: scan coverage
# reason: u_join.c$_DFF_P_ is no scan flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 88020 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1555 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_join.a$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_join.b$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_join.c$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
END COMPONENTS
PINS 4 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42525 87978 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44000 87978 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84500 42 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_join.a$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0 ( u_join.a$_DFF_P_ QN ) ( u_join.b$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_join.b$_DFF_P_ QN ) + USE SIGNAL ;
    - cclk ( PIN cclk ) ( u_join.a$_DFF_P_ CLK ) ( u_join.b$_DFF_P_ CLK ) ( u_join.c$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_join.a$_DFF_P_ SE ) ( u_join.b$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
