#!/usr/bin/env python3
"""Static IR drop of the block: the worst drop of each supply at the partition and at the top, added."""

import argparse
import json
import re
import sys

BLOCK_LIMIT_PCT = 2.5
DROP_ITEM = re.compile(r'^drop/(\S+)$')
DROP_TEXT = re.compile(r'^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)(.*)$')


class ReadError(Exception):
    pass


def drops(path, design):
    """{supply net: (drop in percent, where)} from the ir check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReadError(f'cannot read {path}: {error.strerror}')
    except ValueError as error:
        raise ReadError(f'{path} is no JSON report: {error}')
    if report.get('top') not in (design, None) or report.get('name', '').split('-')[0] not in (design, ''):
        raise ReadError(f'{path} is the report of {report.get("name")}, expected {design}')
    if report.get('early'):
        raise ReadError(f'{path} is an early run, which has no ir check')
    ir = report.get('checks', {}).get('ir')
    if not isinstance(ir, dict) or not ir.get('items'):
        raise ReadError(f'{path} has no ir check (verdict {report.get("verdict")}, not run: {report.get("not_run")})')
    found = {}
    for item in ir['items']:
        name = DROP_ITEM.match(item.get('name', ''))
        if not name:
            continue
        text = DROP_TEXT.match(item.get('text', ''))
        if item.get('status') == 'error' or not text:
            raise ReadError(f'{path}: ir could not run on {name.group(1)}: {item.get("text")}')
        found[name.group(1)] = (float(text.group(1)), text.group(3).lstrip(', '))
    if not found:
        raise ReadError(f'{path}: the ir check holds no drop of a supply net')
    figure = ir.get('figures', {}).get('ir_drop_pct', {}).get('value')
    if figure is None or abs(figure - max(value for value, _ in found.values())) > 1e-3 * max(1.0, figure):
        raise ReadError(f'{path}: ir_drop_pct {figure} is not the worst of the nets {found}')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--channel', required=True, help='report.json of the partition\'s full sign-off run')
    parser.add_argument('--top', required=True, help='report.json of the top\'s full sign-off run')
    args = parser.parse_args()

    levels = {}
    failed = 0
    for design, path in (('rra_channel', args.channel), ('rra_top', args.top)):
        try:
            levels[design] = drops(path, design)
        except ReadError as error:
            print(f'IR FAIL {design}: {error}')
            failed += 1
            continue
        for net, (value, where) in sorted(levels[design].items()):
            print(f'{design} {net}: {value:.4g}% ({where})')
    if failed:
        print('IR SUM FAIL')
        return 1

    nets = sorted(levels['rra_channel'])
    if nets != sorted(levels['rra_top']):
        print(f'IR FAIL the levels have different supply nets: {nets} and {sorted(levels["rra_top"])}')
        print('IR SUM FAIL')
        return 1
    for net in nets:
        total = levels['rra_channel'][net][0] + levels['rra_top'][net][0]
        ok = total <= BLOCK_LIMIT_PCT
        failed += not ok
        print(f'IR {"PASS" if ok else "FAIL"} {net} {levels["rra_channel"][net][0]:.4g}% + {levels["rra_top"][net][0]:.4g}% '
              f'= {total:.4g}% (limit {BLOCK_LIMIT_PCT}%)')
    print(f'IR SUM {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
