# level: top
# expect: pin sides
# reason: sched_reissue_valid on north, planned notch west
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 165000 ) ( 580000 165000 ) ( 580000 135000 ) ( 770000 135000 ) ( 770000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - sched_reissue_valid + NET sched_reissue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 300000 165000 ) N ;
END PINS
NETS 1 ;
    - sched_reissue_valid ( PIN sched_reissue_valid ) + USE SIGNAL ;
END NETS
END DESIGN
