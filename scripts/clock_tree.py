#!/usr/bin/env python3
"""Clock insertion and skew at the registers of a level, at every corner, in both modes."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ('SS', 'TT', 'FF')
MODES = ('func', 'shift')
SHOWN = re.compile(r'^(rra_\w+ \w+ \w+, |parasitics: |clock |sram offset |CLOCK (PASS|FAIL) )')
SUMMARY = re.compile(r'^clock tree (\w+) (\w+) (\w+): (\d+) checks, (\d+) failed$')


class Failure(Exception):
    pass


def run_session(router, script, environment, log_path, timeout):
    command = shlex.split(router) + [script]
    try:
        with open(log_path, 'w') as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = 'time-out'
    with open(log_path) as log:
        return status, log.read().splitlines()


def inputs(args):
    """Netlists and parasitics to time, with the label of their wires; routed data are preferred."""
    level_dir = args.top_dir if args.level == 'top' else args.channel_dir
    channel_netlist = os.path.join(args.channel_dir, 'final.v')
    channel_spef = os.path.join(args.channel_dir, 'final.spef')
    for path in (channel_netlist, channel_spef):
        if not os.path.isfile(path):
            raise Failure(f'the partition is not routed: {path} is missing')
    found = {'CLOCK_CHANNEL_NETLIST': channel_netlist, 'CLOCK_CHANNEL_SPEF': channel_spef}
    if args.channel_netlist:
        found['CLOCK_CHANNEL_NETLIST'] = args.channel_netlist
    if args.channel_spef:
        found['CLOCK_CHANNEL_SPEF'] = args.channel_spef
    if args.level == 'channel':
        return found, 'routed', None
    netlist = os.path.join(level_dir, 'final.v')
    spef = os.path.join(level_dir, 'final.spef')
    if os.path.isfile(netlist) and os.path.isfile(spef) and not args.estimate:
        found.update({'CLOCK_TOP_NETLIST': netlist, 'CLOCK_TOP_SPEF': spef})
        return found, 'routed', None
    database = os.path.join(level_dir, 'cts.odb')
    if not os.path.isfile(database):
        raise Failure(f'the top has neither routed data ({netlist}, {spef}) nor a clock tree ({database})')
    found.update({'CLOCK_TOP_NETLIST': os.path.join(args.work, 'top_estimate.v'),
                  'CLOCK_TOP_SPEF': os.path.join(args.work, 'top_estimate.spef')})
    return found, 'estimated', database


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=('channel', 'top'))
    parser.add_argument('--router', required=True, help='command line of the router, without the script')
    parser.add_argument('--script', default='scripts/clock_tree.tcl')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--channel-dir', default='build/channel')
    parser.add_argument('--top-dir', default='build/top')
    parser.add_argument('--channel-netlist', help='in place of the routed partition netlist')
    parser.add_argument('--channel-spef', help='in place of the routed partition parasitics')
    parser.add_argument('--estimate', action='store_true', help='time the top clock tree database on estimated wires')
    parser.add_argument('--lef', action='append', default=[], help='LEF files for the estimate')
    parser.add_argument('--constraints', default='constraints')
    parser.add_argument('--corners', nargs='+', default=list(CORNERS), choices=CORNERS)
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=float, default=1200.0, help='seconds a session may take')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    design = 'rra_top' if args.level == 'top' else 'rra_channel'

    try:
        files, wires, database = inputs(args)
    except Failure as error:
        print(f'CLOCK FAIL {error}')
        print(f'CLOCK TREE FAIL {design}')
        return 1

    environment = dict(os.environ, PLATFORM_DIR=args.platform, CLOCK_LEVEL=args.level, CLOCK_WIRES=wires, **files)
    failed = 0
    checks = 0

    # estimated top wires from the clock tree database
    if database is not None:
        estimate = dict(environment, CLOCK_CORNER='SS', CLOCK_MODE='func', CLOCK_ESTIMATE_DB=database,
                        CLOCK_ESTIMATE_NETLIST=files['CLOCK_TOP_NETLIST'], CLOCK_ESTIMATE_SPEF=files['CLOCK_TOP_SPEF'],
                        CLOCK_SDC=os.path.join(args.constraints, design, 'func.sdc'), CLOCK_LEFS=' '.join(args.lef))
        log_path = os.path.join(args.work, 'estimate.log')
        status, lines = run_session(args.router, args.script, estimate, log_path, args.timeout)
        if status != 0 or not any(line.startswith('estimate written') for line in lines):
            print(f'CLOCK FAIL estimate of {database} ended with {status}, see {log_path}')
            print(f'CLOCK TREE FAIL {design}')
            return 1
        print(f'{design}: estimated wires from {database}')

    for corner in args.corners:
        for mode in MODES:
            session = dict(environment, CLOCK_CORNER=corner, CLOCK_MODE=mode,
                           CLOCK_SDC=os.path.join(args.constraints, design, f'{mode}.sdc'))
            log_path = os.path.join(args.work, f'{corner}_{mode}.log')
            status, lines = run_session(args.router, args.script, session, log_path, args.timeout)
            summary = None
            fail_lines = 0
            for line in lines:
                match = SUMMARY.match(line)
                if match:
                    summary = match
                elif SHOWN.match(line):
                    print(line)
                fail_lines += line.startswith('CLOCK FAIL')
            if summary is None:
                failed += 1
                checks += 1
                tail = ' | '.join(line for line in lines[-3:] if line.strip())
                print(f'CLOCK FAIL {corner} {mode} session ended with {status} and no summary, see {log_path}: {tail}')
                continue
            session_checks, session_failed = int(summary.group(4)), int(summary.group(5))
            checks += session_checks
            failed += session_failed
            if session_failed != fail_lines or (status != 0) != (session_failed > 0):
                failed += 1
                print(f'CLOCK FAIL {corner} {mode} session ended with {status}, {session_failed} failed, '
                      f'{fail_lines} failure lines')
            print(summary.group(0))

    label = '' if wires == 'routed' else ' on estimated wires'
    print(f'clock tree {design}: {checks} checks, {failed} failed{label}')
    print(f'CLOCK TREE {"FAIL" if failed else "PASS"} {design}{label}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
