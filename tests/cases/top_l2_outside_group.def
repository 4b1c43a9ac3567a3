# level: top
# expect: pin sides
# reason: l2_ch3_valid at x 100.00 um, outside the span of group 3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 165000 ) ( 580000 165000 ) ( 580000 135000 ) ( 770000 135000 ) ( 770000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_buffer_ch3.u_sram0.u_macro fakeregfile_64x64 + FIXED ( 217000 120000 ) N ;
    - u_buffer_ch3.u_sram1.u_macro fakeregfile_64x64 + FIXED ( 237000 120000 ) N ;
    - u_buffer_ch3.u_sram2.u_macro fakeregfile_64x64 + FIXED ( 257000 120000 ) N ;
    - u_buffer_ch3.u_sram3.u_macro fakeregfile_64x64 + FIXED ( 277000 120000 ) N ;
END COMPONENTS
PINS 1 ;
    - l2_ch3_valid + NET l2_ch3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 100000 165000 ) N ;
END PINS
NETS 1 ;
    - l2_ch3_valid ( PIN l2_ch3_valid ) + USE SIGNAL ;
END NETS
END DESIGN
