# level: channel
# expect: utilization
# reason: 250.0%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 88020 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
END COMPONENTS
PINS 1 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42525 87978 ) N ;
END PINS
NETS 1 ;
    - cclk ( PIN cclk ) ( flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
