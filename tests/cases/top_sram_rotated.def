# level: top
# expect: SRAM orientation
# reason: u_buffer_ch0.u_sram0.u_macro E
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 165000 ) ( 580000 165000 ) ( 580000 135000 ) ( 770000 135000 ) ( 770000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_buffer_ch0.u_sram0.u_macro fakeregfile_64x64 + FIXED ( 1080 120000 ) E ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
