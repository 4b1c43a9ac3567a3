#!/usr/bin/env python3
"""Each bad input of the layout checks must fail for its own reason, and each good one must pass."""

import argparse
import os
import shlex
import subprocess
import sys

CASES = 'tests/own'


def cases(args):
    """(name, command, expected exit, text the output must hold); generators run first where a case has one."""
    lefs = []
    for path in args.lef:
        lefs += ['--lef', path]
    slvt = ['python3', 'scripts/slvt_share.py', '--channel']
    layout = ['python3', 'scripts/layout_figures.py'] + lefs
    ir = ['python3', 'scripts/ir_sum.py', '--channel', f'{CASES}/ir_good_channel.json', '--top']
    clock = ['python3', 'scripts/clock_tree.py', '--router', args.router, '--platform', args.platform,
             '--channel-dir', args.channel_dir, '--corners', 'SS']
    work = args.work
    netlist = os.path.join(args.channel_dir, 'final.v')
    spef = os.path.join(args.channel_dir, 'final.spef')
    return [
        ('slvt_over_limit', None, slvt + [f'{CASES}/slvt_over_limit.def'], 1, 'SLVT FAIL rra_channel 40.0%'),
        ('slvt_unknown_master', None, slvt + [f'{CASES}/slvt_unknown_master.def'], 1,
         'masters with no threshold flavour, such as NAND2_X1'),
        ('slvt_component_count', None, slvt + [f'{CASES}/slvt_component_count.def'], 1, 'COMPONENTS declares 7, read 6'),
        ('slvt_top_missing', None, slvt + [f'{CASES}/slvt_over_limit.def', '--top', f'{CASES}/absent.def'], 1,
         'SLVT FAIL block: a level could not be read'),
        ('layout_utilization_over_limit', None, layout + ['--channel-def', f'{CASES}/layout_utilization_over_limit.def'],
         1, 'LAYOUT FAIL partition utilization 62.50%'),
        ('layout_channels_as_planned', None, layout + ['--top-def', f'{CASES}/layout_channels_as_planned.def',
                                                       '--channel-lef', args.channel_lef],
         0, 'LAYOUT PASS channel width 10.422 to 10.422 um'),
        ('layout_channel_too_wide', None, layout + ['--top-def', f'{CASES}/layout_channel_too_wide.def',
                                                    '--channel-lef', args.channel_lef],
         1, 'LAYOUT FAIL channel width 10.422 to 12.522 um'),
        ('layout_partition_missing', None, layout + ['--top-def', f'{CASES}/layout_partition_missing.def',
                                                     '--channel-lef', args.channel_lef],
         1, '7 instances of rra_channel, planned 8'),
        ('layout_partitions_overlap', None, layout + ['--top-def', f'{CASES}/layout_partitions_overlap.def',
                                                      '--channel-lef', args.channel_lef],
         1, 'LAYOUT FAIL channel width -1.000 to 10.422 um'),
        ('ir_good', None, ir + [f'{CASES}/ir_good_top.json'], 0, 'IR PASS VDD 0.21% + 1.9% = 2.11%'),
        ('ir_over_limit', None, ir + [f'{CASES}/ir_over_limit_top.json'], 1, 'IR FAIL VDD 0.21% + 2.4% = 2.61%'),
        ('ir_no_check', None, ir + [f'{CASES}/ir_no_check_top.json'], 1, 'has no ir check'),
        ('ir_error', None, ir + [f'{CASES}/ir_error_top.json'], 1, 'ir could not run on VDD'),
        ('ir_report_missing', None, ir + [f'{CASES}/absent.json'], 1, 'cannot read'),
        ('clock_cclk_skew',
         ['python3', f'{CASES}/clock_slow_branch.py', '--netlist', netlist, '--register', 'u_join.join_data[61]$_DFFE_PP_',
          '--levels', '2', '--out', f'{work}/cclk_skew.v'],
         clock + ['--level', 'channel', '--channel-netlist', f'{work}/cclk_skew.v', '--work', f'{work}/clock_cclk_skew'],
         1, 'CLOCK FAIL cclk skew in the partition'),
        ('clock_rclk_insertion',
         ['python3', f'{CASES}/clock_slow_branch.py', '--netlist', netlist,
          '--register', 'u_buffer_l0.g_entry[0].value[0]$_DFF_P_', '--out', f'{work}/rclk_insertion.v'],
         clock + ['--level', 'channel', '--channel-netlist', f'{work}/rclk_insertion.v',
                  '--work', f'{work}/clock_rclk_insertion'],
         1, 'CLOCK FAIL rclk0 insertion from the partition pin'),
        ('clock_nets_without_parasitics',
         ['python3', f'{CASES}/clock_spef_without_clock_nets.py', '--spef', spef, '--out', f'{work}/no_clock_nets.spef'],
         clock + ['--level', 'channel', '--channel-spef', f'{work}/no_clock_nets.spef',
                  '--work', f'{work}/clock_nets_without_parasitics'],
         1, 'CLOCK FAIL clock nets without parasitics'),
        ('clock_spef_missing', None,
         clock + ['--level', 'channel', '--channel-spef', f'{CASES}/absent.spef', '--work', f'{work}/clock_spef_missing'],
         1, 'session ended with 1 and no summary'),
        ('clock_top_missing', None,
         clock + ['--level', 'top', '--top-dir', f'{CASES}/absent', '--work', f'{work}/clock_top_missing'],
         1, 'the top has neither routed data'),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--router', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--channel-dir', required=True, help='routed partition, which the clock cases edit')
    parser.add_argument('--channel-lef', required=True, help='abstract of the partition')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    wrong = 0
    all_cases = cases(args)
    for name, generator, command, expected, text in all_cases:
        if generator:
            made = subprocess.run(generator, capture_output=True, text=True)
            if made.returncode != 0:
                wrong += 1
                print(f'WRONG {name}: its input could not be made: {(made.stdout + made.stderr).strip()}')
                continue
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        with open(os.path.join(args.work, f'{name}.log'), 'w') as log:
            log.write(' '.join(shlex.quote(word) for word in command) + '\n' + output)
        if result.returncode == expected and text in output:
            print(f'ok    {name}: exit {result.returncode}, "{text}"')
        else:
            wrong += 1
            last = [line for line in output.splitlines() if line.strip()][-2:]
            print(f'WRONG {name}: exit {result.returncode}, expected {expected} with "{text}"; got {" | ".join(last)}')
    print(f'{len(all_cases) - wrong} of {len(all_cases)} cases as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
