# one scan flop in a core of 40 sites, 62.5%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 89100 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - cell0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
