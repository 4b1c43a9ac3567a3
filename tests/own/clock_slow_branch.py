#!/usr/bin/env python3
"""Copy of the routed partition netlist with hold buffers in place of the clock buffers above one register."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^( *)(\S+) (\S+) +\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
SLOW_BUFFER = 'HB1xp67_ASAP7_75t_L'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--register', required=True, help='instance whose clock branch is slowed')
    parser.add_argument('--levels', type=int, default=0,
                        help='buffers slowed from the register up, 0 for every one up to the clock entry')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f'cannot read {args.netlist}: {error.strerror}')
        return 1

    masters = {}
    pins = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3)
        masters[name] = match.group(2)
        pins[name] = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        for output in ('Y', 'GCLK'):
            if output in pins[name]:
                drivers[pins[name][output]] = name
    register = args.register if args.register in pins else '\\' + args.register
    if 'CLK' not in pins.get(register, {}):
        print(f'{args.netlist} has no register {args.register}')
        return 1

    # buffers and clock gates up from the register to the clock mux at the entry
    chosen = []
    net = pins[register]['CLK']
    while net in drivers:
        cell = drivers[net]
        if masters[cell].startswith('BUF'):
            chosen.append(cell)
            net = pins[cell]['A']
        elif masters[cell].startswith('ICG'):
            net = pins[cell]['CLK']
        else:
            break
    if not chosen:
        print(f'no clock buffer drives {args.register}')
        return 1
    if args.levels:
        chosen = chosen[:args.levels]

    def swap(match):
        if match.group(3) in chosen:
            return f'{match.group(1)}{SLOW_BUFFER} {match.group(3)} ({match.group(4)});'
        return match.group(0)

    with open(args.out, 'w') as handle:
        handle.write(INSTANCE.sub(swap, text))
    print(f'{SLOW_BUFFER} in place of {", ".join(f"{name} ({masters[name]})" for name in chosen)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
