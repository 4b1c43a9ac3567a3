# four of ten logic cells are SLVT, and the physical cells, two of them SLVT, do not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85050 89100 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - cell0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - cell1 NAND2xp5_ASAP7_75t_L + PLACED ( 1540 540 ) N ;
    - cell2 INVx1_ASAP7_75t_L + PLACED ( 2540 540 ) N ;
    - cell3 BUFx4_ASAP7_75t_L + PLACED ( 3540 540 ) N ;
    - cell4 AO22x1_ASAP7_75t_L + PLACED ( 4540 540 ) N ;
    - cell5 OR2x2_ASAP7_75t_L + PLACED ( 5540 540 ) N ;
    - cell6 NAND2xp5_ASAP7_75t_SL + PLACED ( 6540 540 ) N ;
    - cell7 INVx1_ASAP7_75t_SL + PLACED ( 7540 540 ) N ;
    - cell8 XOR2xp5_ASAP7_75t_SL + PLACED ( 8540 540 ) N ;
    - cell9 BUFx2_ASAP7_75t_SL + PLACED ( 9540 540 ) N ;
    - cell10 TAPCELL_ASAP7_75t_L + PLACED ( 10540 540 ) N ;
    - cell11 FILLERxp5_ASAP7_75t_L + PLACED ( 11540 540 ) N ;
    - cell12 FILLERxp5_ASAP7_75t_SL + PLACED ( 12540 540 ) N ;
    - cell13 DECAPx2_ASAP7_75t_L + PLACED ( 13540 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
