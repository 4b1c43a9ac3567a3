# level: top
# expect: keep-outs
# reason: buffer in u_ch0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 165000 ) ( 580000 165000 ) ( 580000 135000 ) ( 770000 135000 ) ( 770000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ch0 rra_channel + FIXED ( 10000 6480 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
