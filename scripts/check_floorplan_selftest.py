#!/usr/bin/env python3
"""Runs the floorplan check on each bad input and expects it to fail on the named target."""

import argparse
import glob
import os
import subprocess
import sys


def header(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('#'):
                break
            key, _, value = line[1:].partition(':')
            fields[key.strip()] = value.strip()
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default='tests/cases')
    parser.add_argument('--work', default='build/checks/cases')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--top-lef', action='append', default=[])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # generated cases are written first
    cases = sorted(glob.glob(os.path.join(args.cases, '*.def')))
    for generator in sorted(glob.glob(os.path.join(args.cases, '*.py'))):
        output = os.path.join(args.work, os.path.basename(generator)[:-3] + '.def')
        with open(output, 'w') as handle:
            subprocess.run([sys.executable, generator], stdout=handle, check=True)
        cases.append(output)
    if not cases:
        print(f'no case in {args.cases}')
        print('0 passed, 1 failed')
        return 1

    passed = failed = 0
    for case in cases:
        fields = header(case)
        missing = [key for key in ('level', 'expect', 'reason') if key not in fields]
        name = os.path.basename(case)
        if missing:
            print(f'FAIL  {name}: header lacks {", ".join(missing)}')
            failed += 1
            continue
        level = fields['level']
        command = [sys.executable, 'scripts/check_floorplan.py', '--level', level,
                   f'--{level}-def', fields.get('def', case),
                   f'--{level}-settings', fields.get('settings', os.path.join(args.cases, f'{level}_settings.tcl'))]
        for lef in args.lef:
            command += ['--lef', lef]
        for lef in args.top_lef:
            command += ['--top-lef', lef]
        run = subprocess.run(command, capture_output=True, text=True)
        prefix = f'FAIL  {level} {fields["expect"]}:'
        lines = [line for line in run.stdout.splitlines() if line.startswith(prefix)]
        if run.returncode != 0 and lines and fields['reason'] in lines[0]:
            print(f'PASS  {name}: {fields["expect"]} fails ({fields["reason"]})')
            passed += 1
        else:
            seen = lines[0] if lines else (run.stdout + run.stderr).strip().splitlines()[-1:] or ['no output']
            print(f'FAIL  {name}: expected {fields["expect"]} to fail with "{fields["reason"]}", exit {run.returncode}, saw: {seen}')
            failed += 1

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
