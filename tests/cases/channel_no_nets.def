# level: channel
# expect: def read
# reason: no NETS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 88020 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1555 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42525 87978 ) N ;
END PINS
END DESIGN
