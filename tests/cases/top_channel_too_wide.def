# level: top
# expect: partition channels
# reason: 10.00 to 13.00 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 165000 ) ( 580000 165000 ) ( 580000 135000 ) ( 770000 135000 ) ( 770000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_ch0 rra_channel + FIXED ( 10000 6480 ) N ;
    - u_ch1 rra_channel + FIXED ( 105050 6480 ) N ;
    - u_ch2 rra_channel + FIXED ( 200100 6480 ) N ;
    - u_ch3 rra_channel + FIXED ( 295150 6480 ) N ;
    - u_ch4 rra_channel + FIXED ( 393200 6480 ) N ;
    - u_ch5 rra_channel + FIXED ( 488250 6480 ) N ;
    - u_ch6 rra_channel + FIXED ( 583300 6480 ) N ;
    - u_ch7 rra_channel + FIXED ( 678350 6480 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
