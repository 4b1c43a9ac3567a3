# level: top
# expect: keep-outs
# reason: buffer in u_buffer_ch1.u_sram1.u_macro
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 165000 ) ( 580000 165000 ) ( 580000 135000 ) ( 770000 135000 ) ( 770000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_buffer_ch1.u_sram1.u_macro fakeregfile_64x64 + FIXED ( 100008 120000 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 108638 130000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
