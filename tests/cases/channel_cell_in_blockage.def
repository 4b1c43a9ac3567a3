# level: channel
# expect: keep-outs
# reason: buffer in placement blockage
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 88020 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1555 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 5000 540 ) ( 8000 1080 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
