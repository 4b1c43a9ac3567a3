# level: top
# settings: tests/cases/top_routing_above_m7.tcl
# expect: routing layers
# reason: signal M2-M8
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
    - tclk + NET tclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 60000 ) N ;
END PINS
NETS 1 ;
    - tclk ( PIN tclk ) + USE SIGNAL ;
END NETS
END DESIGN
