# COMPONENTS declares one cell more than it lists
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 89100 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - cell0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - cell1 NAND2xp5_ASAP7_75t_L + PLACED ( 1540 540 ) N ;
    - cell2 INVx1_ASAP7_75t_L + PLACED ( 2540 540 ) N ;
    - cell3 BUFx4_ASAP7_75t_L + PLACED ( 3540 540 ) N ;
    - cell4 AO22x1_ASAP7_75t_L + PLACED ( 4540 540 ) N ;
    - cell5 OR2x2_ASAP7_75t_L + PLACED ( 5540 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
