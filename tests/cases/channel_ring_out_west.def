# level: channel
# expect: pin sides
# reason: ring_out_valid on west, planned east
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
PINS 2 ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 52000 ) N ;
END PINS
NETS 2 ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
    - ring_out_valid ( PIN ring_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
