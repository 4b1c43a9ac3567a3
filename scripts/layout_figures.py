#!/usr/bin/env python3
"""Partition utilization and the channels between neighbouring partitions at the top."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, Lef, oriented_size  # noqa: E402

UTILIZATION_LIMIT_PCT = 58.0
CHANNEL_WIDTH_LIMIT_UM = 12.0
PARTITION_COUNT = 8
PARTITION_MASTER = 'rra_channel'


class ReadError(Exception):
    pass


def read_def(path, design):
    """Units, rows and components of a DEF, passing over the other sections."""
    units = None
    name = None
    rows = []
    components = {}
    declared = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == 'DESIGN' and len(words) > 1:
                    name = words[1]
                elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = float(words[3])
                elif words[0] == 'ROW':
                    if len(words) < 12 or words[6] != 'DO' or words[8] != 'BY':
                        raise ReadError(f'{path}: unparsed row: {line.strip()}')
                    rows.append({'site': words[2], 'count_x': int(words[7]), 'count_y': int(words[9])})
                elif words[0] == 'COMPONENTS':
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                break
            statement.extend(words)
            if statement[-1] != ';':
                continue
            components.update([component(path, statement)])
            statement = []
    if name != design:
        raise ReadError(f'{path}: design {name}, expected {design}')
    if units is None or not rows or declared is None:
        raise ReadError(f'{path}: no UNITS, ROW or COMPONENTS')
    if declared != len(components):
        raise ReadError(f'{path}: COMPONENTS declares {declared}, read {len(components)}')
    return units, rows, components


def component(path, words):
    if words[0] != '-' or len(words) < 4:
        raise ReadError(f'{path}: unparsed component: {" ".join(words)[:80]}')
    place = None
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and words[index - 1] == '+':
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    return words[1].replace('\\', ''), {'master': words[2], 'place': place}


def utilization(path, lef):
    units, rows, components = read_def(path, PARTITION_MASTER)
    core = 0.0
    for row in rows:
        if row['site'] not in lef.sites:
            raise ReadError(f'no LEF has site {row["site"]}')
        width, height = lef.sites[row['site']]
        core += row['count_x'] * row['count_y'] * width * height
    cells = 0.0
    taps = 0.0
    left_out = 0
    for component_data in components.values():
        macro = lef.macros.get(component_data['master'])
        if macro is None or macro['size'] is None:
            raise ReadError(f'no LEF has master {component_data["master"]}')
        area = macro['size'][0] * macro['size'][1]
        if macro['class'] == 'CORE SPACER':
            left_out += 1
        elif macro['class'] == 'CORE WELLTAP':
            taps += area
        else:
            cells += area
    share = 100.0 * (cells + taps) / core
    print(f'rra_channel ({path}): cells {cells:.1f} um2 and taps {taps:.1f} um2 in rows of {core:.1f} um2, '
          f'{left_out} fill and decap cells left out')
    return share


def channel_widths(path, lef):
    units, _, components = read_def(path, 'rra_top')
    macro = lef.macros.get(PARTITION_MASTER)
    if macro is None or macro['size'] is None:
        raise ReadError(f'no LEF has {PARTITION_MASTER}')
    boxes = []
    for name, component_data in components.items():
        if component_data['master'] != PARTITION_MASTER:
            continue
        if component_data['place'] is None:
            raise ReadError(f'{name} is not placed')
        x, y, orient = component_data['place']
        width, height = oriented_size(*macro['size'], orient)
        boxes.append((x / units, y / units, x / units + width, y / units + height, name))
    if len(boxes) != PARTITION_COUNT:
        raise ReadError(f'{len(boxes)} instances of {PARTITION_MASTER}, planned {PARTITION_COUNT}')
    boxes.sort()
    widths = []
    for west, east in zip(boxes, boxes[1:]):
        if east[1] >= west[3] or west[1] >= east[3]:
            raise ReadError(f'{west[4]} and {east[4]} are not side by side')
        widths.append((east[0] - west[2], west[4], east[4]))
    for width, west, east in widths:
        print(f'channel between {west} and {east}: {width:.3f} um')
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--channel-def', help='DEF of the partition')
    parser.add_argument('--top-def', help='DEF of the top')
    parser.add_argument('--lef', action='append', default=[], help='technology and cell LEF files')
    parser.add_argument('--channel-lef', help='abstract of the partition')
    args = parser.parse_args()
    if not args.channel_def and not args.top_def:
        parser.error('give --channel-def, --top-def or both')

    failed = 0
    lef = Lef()
    try:
        for path in args.lef + ([args.channel_lef] if args.top_def else []):
            if path is None:
                raise CheckError('the top needs --channel-lef')
            lef.read(path)
    except CheckError as error:
        print(f'LAYOUT FAIL {error}')
        print('LAYOUT FIGURES FAIL')
        return 1

    if args.channel_def:
        try:
            share = utilization(args.channel_def, lef)
            ok = share <= UTILIZATION_LIMIT_PCT
            print(f'LAYOUT {"PASS" if ok else "FAIL"} partition utilization {share:.2f}% '
                  f'(limit {UTILIZATION_LIMIT_PCT:.0f}%)')
            failed += not ok
        except (OSError, ValueError, IndexError, ReadError) as error:
            print(f'LAYOUT FAIL partition utilization: {error}')
            failed += 1

    if args.top_def:
        try:
            widths = channel_widths(args.top_def, lef)
            narrowest = min(width for width, _, _ in widths)
            widest = max(width for width, _, _ in widths)
            ok = narrowest >= 0 and widest <= CHANNEL_WIDTH_LIMIT_UM
            print(f'LAYOUT {"PASS" if ok else "FAIL"} channel width {narrowest:.3f} to {widest:.3f} um '
                  f'(limit {CHANNEL_WIDTH_LIMIT_UM:.0f} um, no overlap)')
            failed += not ok
        except (OSError, ValueError, IndexError, ReadError) as error:
            print(f'LAYOUT FAIL channel width: {error}')
            failed += 1

    print(f'LAYOUT FIGURES {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
