# level: channel
# expect: clock pins
# reason: rclk0 +3.74 um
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
PINS 3 ;
    - rclk0 + NET rclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25000 42 ) N ;
    - rclk1 + NET rclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63788 42 ) N ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42525 87978 ) N ;
END PINS
NETS 3 ;
    - rclk0 ( PIN rclk0 ) + USE SIGNAL ;
    - rclk1 ( PIN rclk1 ) + USE SIGNAL ;
    - cclk ( PIN cclk ) + USE SIGNAL ;
END NETS
END DESIGN
