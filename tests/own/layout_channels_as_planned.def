# partitions on the planned 95.472 um pitch, channels of 10.422 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 157700 ) ( 584900 157700 ) ( 584900 127460 ) ( 775000 127460 ) ( 775000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_ch0 rra_channel + FIXED ( 10422 6480 ) N ;
    - u_ch1 rra_channel + FIXED ( 105894 6480 ) N ;
    - u_ch2 rra_channel + FIXED ( 201366 6480 ) N ;
    - u_ch3 rra_channel + FIXED ( 296838 6480 ) N ;
    - u_ch4 rra_channel + FIXED ( 392310 6480 ) N ;
    - u_ch5 rra_channel + FIXED ( 487782 6480 ) N ;
    - u_ch6 rra_channel + FIXED ( 583254 6480 ) N ;
    - u_ch7 rra_channel + FIXED ( 678726 6480 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
