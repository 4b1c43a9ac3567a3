#!/usr/bin/env python3
"""Writes a partition DEF whose chain 0 holds one flop more than the limit."""

FLOPS = 1001

print('# level: channel')
print('# expect: scan chain length')
print(f'# reason: longest chain 0 with {FLOPS} flops')
print('VERSION 5.8 ;')
print('DESIGN rra_channel ;')
print('UNITS DISTANCE MICRONS 1000 ;')
print('DIEAREA ( 0 0 ) ( 85050 88020 ) ;')
print('ROW ROW_0 asap7sc7p5t 540 540 N DO 1555 BY 1 STEP 54 0 ;')

names = [f'u_tracker.entry[{index}]$_DFF_P_' for index in range(FLOPS)]
print(f'COMPONENTS {FLOPS} ;')
for index, name in enumerate(names):
    print(f'    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {540 + 1350 * (index % 60)} {540 + 270 * (index // 60)} ) N ;')
print('END COMPONENTS')

print('PINS 3 ;')
for name, x, y in (('cclk', 42525, 87978), ('scan_in[0]', 500, 42), ('scan_out[0]', 84500, 42)):
    print(f'    - {name} + NET {name} + DIRECTION {"OUTPUT" if "out" in name else "INPUT"} + USE SIGNAL')
    print(f'      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( {x} {y} ) N ;')
print('END PINS')

print(f'NETS {FLOPS + 2} ;')
print(f'    - cclk ( PIN cclk ) {" ".join(f"( {name} CLK )" for name in names)} ;')
print(f'    - scan_in[0] ( PIN scan_in[0] ) ( {names[0]} SI ) ;')
for index in range(FLOPS - 1):
    print(f'    - chain_{index} ( {names[index]} QN ) ( {names[index + 1]} SI ) ;')
print(f'    - scan_out[0] ( PIN scan_out[0] ) ( {names[-1]} QN ) ;')
print('END NETS')
print('END DESIGN')
