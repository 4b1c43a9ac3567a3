#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the block, from a DEF or a netlist of each level."""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 35.0
PARTITION_COUNT = 8
FLAVOURS = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}
CELL = re.compile(r'^\w+_ASAP7_75t_(SL|L|R)$')

# taps, fill and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$')
MACROS = {'fakeregfile_64x64', 'rra_channel'}
CLOCK_CELL = re.compile(r'^ICG')

VERILOG_WORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


class ReadError(Exception):
    pass


def def_masters(path, design):
    """Master of every component in the COMPONENTS section."""
    masters = {}
    declared = None
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DESIGN' and len(words) > 1:
                name = words[1]
            elif words[0] == 'COMPONENTS' and len(words) > 1:
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ['END', 'COMPONENTS']:
                inside = False
            elif inside and words[0] == '-':
                if len(words) < 3:
                    raise ReadError(f'{path}: unparsed component line: {line.strip()}')
                masters[words[1]] = words[2]
            elif inside and words[0] != '+':
                raise ReadError(f'{path}: unparsed component line: {line.strip()}')
    if name != design:
        raise ReadError(f'{path}: design {name}, expected {design}')
    if declared is None:
        raise ReadError(f'{path}: no COMPONENTS section')
    if declared != len(masters):
        raise ReadError(f'{path}: COMPONENTS declares {declared}, read {len(masters)}')
    return masters


def verilog_masters(path, design):
    """Master of every instance in the design's module."""
    with open(path) as handle:
        text = handle.read()
    modules = dict(re.findall(r'^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule', text, re.M | re.S))
    if design not in modules:
        raise ReadError(f'{path}: no module {design}')
    body = modules[design].split(';', 1)[1] if ';' in modules[design] else ''
    masters = {}
    for statement in body.split(';'):
        words = statement.split()
        if not words or words[0] in VERILOG_WORDS:
            continue
        match = re.match(r'\s*(\S+)\s+(\\\S+|\w+)\s*\(', statement)
        if not match:
            raise ReadError(f'{path}: unparsed statement: {" ".join(words)[:80]}')
        masters[match.group(2)] = match.group(1)
    return masters


def count(path, design):
    if path.endswith('.def'):
        masters = def_masters(path, design)
    elif path.endswith('.v'):
        masters = verilog_masters(path, design)
    else:
        raise ReadError(f'{path}: neither a DEF nor a Verilog netlist')
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = {}
    clock_slvt = 0
    unknown = []
    for master in masters.values():
        if master in MACROS:
            macros[master] = macros.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        elif CELL.match(master):
            flavour = FLAVOURS[CELL.match(master).group(1)]
            counts[flavour] += 1
            if flavour == 'SLVT' and CLOCK_CELL.match(master):
                clock_slvt += 1
        else:
            unknown.append(master)
    if unknown:
        raise ReadError(f'{path}: {len(unknown)} instances of masters with no threshold flavour, such as '
                        f'{", ".join(sorted(set(unknown))[:4])}')
    if not sum(counts.values()):
        raise ReadError(f'{path}: no standard cells')
    return counts, physical, macros, clock_slvt


def share(counts):
    return 100.0 * counts['SLVT'] / sum(counts.values())


def show(label, counts):
    total = sum(counts.values())
    flavours = ', '.join(f'{counts[flavour]} {flavour}' for flavour in FLAVOURS.values())
    print(f'{label}: {total} cells ({flavours}), SLVT {share(counts):.1f}%')


def verdict(label, value):
    ok = value <= SLVT_LIMIT_PCT
    print(f'SLVT {"PASS" if ok else "FAIL"} {label} {value:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)')
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--channel', required=True, help='DEF or netlist of rra_channel')
    parser.add_argument('--top', help='DEF or netlist of rra_top; without it the block is not counted')
    args = parser.parse_args()

    levels = [('rra_channel', args.channel)] + ([('rra_top', args.top)] if args.top else [])
    results = {}
    failed = 0
    for design, path in levels:
        try:
            counts, physical, macros, clock_slvt = count(path, design)
        except (OSError, ValueError, ReadError) as error:
            print(f'SLVT FAIL {design}: {error}')
            failed += 1
            continue
        results[design] = counts
        show(f'{design} ({path})', counts)
        placed = ', '.join(f'{number} {master}' for master, number in sorted(macros.items()))
        print(f'{design}: left out {physical} taps, fill and decap cells' + (f', and {placed}' if placed else ''))
        if clock_slvt:
            print(f'{design}: {clock_slvt} of the SLVT cells are clock gates')
        failed += not verdict(design, share(counts))

    if len(results) == 2:
        block = {flavour: results['rra_top'][flavour] + PARTITION_COUNT * results['rra_channel'][flavour]
                 for flavour in FLAVOURS.values()}
        show(f'block (rra_top and {PARTITION_COUNT} times rra_channel)', block)
        failed += not verdict('block', share(block))
    elif args.top:
        print('SLVT FAIL block: a level could not be read')
        failed += 1
    else:
        print('block: not counted, since no top was given')

    print(f'SLVT SHARE {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
