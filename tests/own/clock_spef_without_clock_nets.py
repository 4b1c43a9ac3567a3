#!/usr/bin/env python3
"""Copy of the routed partition parasitics without the nets of its clock trees."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        with open(args.spef) as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        print(f'cannot read {args.spef}: {error.strerror}')
        return 1

    names = {}
    for line in lines:
        match = re.match(r'^(\*\d+) (\S+)$', line.strip())
        if match:
            names[match.group(1)] = match.group(2)

    kept = []
    dropped = 0
    skipping = False
    for line in lines:
        if line.startswith('*D_NET '):
            net = line.split()[1]
            skipping = names.get(net, net).startswith('clknet_')
            dropped += skipping
        if not skipping:
            kept.append(line)
        if line.startswith('*END'):
            skipping = False
    if not dropped:
        print(f'{args.spef} has no clock tree nets')
        return 1

    with open(args.out, 'w') as handle:
        handle.writelines(kept)
    print(f'{dropped} clock tree nets left out')
    return 0


if __name__ == '__main__':
    sys.exit(main())
