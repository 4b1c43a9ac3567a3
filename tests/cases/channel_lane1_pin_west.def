# level: channel
# expect: pin sides
# reason: phy_l1_data[0] at x 20.00 um, outside the east half (lane 1)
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
    - phy_l0_data[0] + NET phy_l0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - phy_l1_data[0] + NET phy_l1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
END PINS
NETS 2 ;
    - phy_l0_data[0] ( PIN phy_l0_data[0] ) + USE SIGNAL ;
    - phy_l1_data[0] ( PIN phy_l1_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
