#!/usr/bin/env python3
# Flat timing of the block across both levels

import argparse
import os
import re
import sys

UNCERTAINTY = {'setup': -25.0, 'hold': 10.0}
DERATES = [
    ('-early', '0.95', '-cell_delay'),
    ('-late', '1.05', '-cell_delay'),
    ('-early', '0.95', '-net_delay'),
    ('-late', '1.05', '-net_delay'),
]
KINDS = {
    'func': ('group_to_top', 'top_to_group', 'group_to_group'),
    'shift': ('port_to_group', 'group_to_port', 'register_to_group', 'group_to_register', 'group_to_group'),
}
# Every partition's chains run from the top's scan inputs and back to its scan outputs
CHAIN_KINDS = ('port_to_group', 'group_to_port')
NUMBER = r'(-?\d+(?:\.\d+)?)'


class ReportError(Exception):
    pass


def read_summary(path, mode):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing; the flat session did not finish')
    summary = {'checks': {}, 'crossings': [], 'enables': {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip('\n')
            if ended:
                raise ReportError(f'{path}:{number}: text after the end: {text}')
            words = text.split()
            if words[:1] in (['corner'], ['mode'], ['clocks']) and len(words) == 2:
                summary[words[0]] = words[1]
            elif words[:1] == ['partitions'] and len(words) > 1:
                summary['partitions'] = words[1:]
            elif words[:1] == ['partition_derates'] and len(words) == 2 and words[1].isdigit():
                summary['partition_derates'] = int(words[1])
            elif words[:1] == ['parasitics'] and len(words) == 3:
                summary['parasitics'] = words[1:]
            elif match := re.fullmatch(rf'(setup|hold) wns_ps {NUMBER} tns_ps {NUMBER} failing (\d+)', text):
                check, worst, total, count = match.groups()
                summary['checks'][check] = (float(worst), float(total), int(count))
            elif match := re.fullmatch(rf'crossing (setup|hold) (\w+) (\S+) none', text):
                summary['crossings'].append((match.group(1), match.group(2), match.group(3), None, None, None))
            elif match := re.fullmatch(rf'crossing (setup|hold) (\w+) (\S+) slack_ps {NUMBER} from (\S+) to (\S+)', text):
                check, kind, partition, slack, start, end = match.groups()
                summary['crossings'].append((check, kind, partition, float(slack), start, end))
            elif match := re.fullmatch(r'enable (setup|hold) (\S+) (registers|ports) none', text):
                check, port, kind = match.groups()
                summary['enables'][(port, check, kind)] = None
            elif match := re.fullmatch(rf'enable (setup|hold) (\S+) (registers|ports) slack_ps {NUMBER} delay_ps {NUMBER} to (\S+)', text):
                check, port, kind, slack, delay, end = match.groups()
                summary['enables'][(port, check, kind)] = (float(slack), float(delay), end)
            elif text == 'end':
                ended = True
            else:
                raise ReportError(f'{path}:{number}: cannot read "{text}"')
    if not ended:
        raise ReportError(f'{path} has no end line; the session stopped early')
    for key in ('corner', 'mode', 'clocks', 'partitions', 'partition_derates', 'parasitics'):
        if key not in summary:
            raise ReportError(f'{path} has no {key} line')
    if summary['mode'] != mode:
        raise ReportError(f'{path} holds the {summary["mode"]} mode, not {mode}')
    for check in UNCERTAINTY:
        if check not in summary['checks']:
            raise ReportError(f'{path} has no {check} line')
    for check, kind, partition, *_ in summary['crossings']:
        if kind not in KINDS[mode] or partition not in summary['partitions']:
            raise ReportError(f'{path}: unknown crossing {kind} of {partition}')
    expected = {(check, kind, partition) for check in UNCERTAINTY for kind in KINDS[mode]
                for partition in summary['partitions']}
    found = {(check, kind, partition) for check, kind, partition, *_ in summary['crossings']}
    missing = sorted(expected - found)
    if missing:
        raise ReportError(f'{path} lacks the crossing line of {" ".join(missing[0])}')
    return summary


# Clock uncertainty of every clocked path in a report of worst paths
def read_uncertainties(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing')
    values = []
    with open(path) as handle:
        for line in handle:
            if line.rstrip().endswith('clock uncertainty'):
                words = line.split()
                try:
                    values.append(float(words[0]))
                except (IndexError, ValueError):
                    raise ReportError(f'{path}: cannot read "{line.strip()}"')
    if not values:
        raise ReportError(f'{path} shows no clock uncertainty')
    return values


def check_constraints(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing')
    with open(path) as handle:
        text = handle.read()
    lacking = []
    for check, value in (('setup', 25), ('hold', 10)):
        if not re.search(rf'^set_clock_uncertainty\s+-{check}\s+{value}\s+\[get_clocks\s+\{{?[^\]]*\bclk\b', text, re.M):
            lacking.append(f'a {check} uncertainty of {value} ps on clk')
    for side, factor, kind in DERATES:
        if not re.search(rf'^set_timing_derate\s+{side}\s+{re.escape(factor)}\s+{kind}\s*$', text, re.M):
            lacking.append(f'set_timing_derate {side} {factor} {kind}')
    return lacking


def main():
    parser = argparse.ArgumentParser(description='Judge the flat timing sessions of the block')
    parser.add_argument('--reports', required=True, help='folder with a subfolder of reports for each corner')
    parser.add_argument('--corner', action='append', required=True, help='corner to judge, such as SS')
    parser.add_argument('--mode', action='append', required=True, choices=sorted(KINDS),
                        help='mode to judge; shift reports lie in CORNER/shift')
    parser.add_argument('--sdc', action='append', required=True, help='constraints of a level in one mode')
    parser.add_argument('--partition', action='append', required=True, help='instance of a partition copy')
    parser.add_argument('--enable', action='append', default=[],
                        help='shift enable that shift mode must time from its port')
    args = parser.parse_args()
    if 'shift' in args.mode and not args.enable:
        print('flat: shift mode is judged, but no --enable names a shift enable')
        print('FAIL: flat timing not judged')
        return 1

    failures = []
    try:
        for sdc in args.sdc:
            for item in check_constraints(sdc):
                failures.append(f'{sdc} lacks {item}')
        summaries = {}
        for mode in args.mode:
            for corner in args.corner:
                folder = os.path.join(args.reports, corner, *(['shift'] if mode == 'shift' else []))
                summary = read_summary(os.path.join(folder, 'timing.txt'), mode)
                if summary['corner'] != corner:
                    raise ReportError(f'{folder} holds the reports of {summary["corner"]}')
                if summary['partitions'] != args.partition:
                    raise ReportError(f'{folder} was timed with the partitions {" ".join(summary["partitions"])}')
                for check, expected in UNCERTAINTY.items():
                    for value in read_uncertainties(os.path.join(folder, f'worst_{check}.rpt')):
                        if value != expected:
                            failures.append(f'{corner} {mode} {check} paths carry {value:g} ps of uncertainty, '
                                            f'not {expected:g}')
                summaries[(mode, corner)] = summary
    except ReportError as error:
        print(f'flat: {error}')
        print('FAIL: flat timing not judged')
        return 1

    print(f'flat: reports in {args.reports}')
    for (mode, corner), summary in summaries.items():
        top, group = summary['parasitics']
        print(f'flat: {mode} {corner} with {summary["clocks"]} clocks and the parasitics of {top} (top) '
              f'and {group} (each of {", ".join(summary["partitions"])})')
    print(f'flat: {"mode":6} {"corner":6} {"check":6} {"WNS (ps)":>10} {"TNS (ps)":>12} {"failing endpoints":>18}')
    for (mode, corner), summary in summaries.items():
        for check in UNCERTAINTY:
            worst, total, count = summary['checks'][check]
            print(f'flat: {mode:6} {corner:6} {check:6} {worst:10.2f} {total:12.2f} {count:18d}')
            if worst < 0:
                label = corner if mode == 'func' else f'{corner} {mode}'
                failures.append(f'{label} {check} WNS {worst:.2f} ps')

    print('flat: worst paths across a partition edge, slack in ps')
    for (mode, corner), summary in summaries.items():
        for check in UNCERTAINTY:
            for kind in KINDS[mode]:
                found = [item for item in summary['crossings'] if item[0] == check and item[1] == kind and item[3] is not None]
                if not found:
                    print(f'flat: {mode} {corner} {check} {kind}: no path')
                    continue
                _, _, partition, slack, start, end = min(found, key=lambda item: item[3])
                print(f'flat: {mode} {corner} {check} {kind}: {slack:.2f} ({partition}) from {start} to {end}')
            if mode != 'shift':
                continue
            for kind in CHAIN_KINDS:
                for partition in summary['partitions']:
                    if (check, kind, partition, None, None, None) in summary['crossings']:
                        failures.append(f'{corner} shift has no {check} path of kind {kind} at {partition}')

    # Each shift enable must be timed from its port to registers, not held by case
    # analysis. An enable may gate no output.
    print('flat: shift enables from their ports, slack and delay from the port in ps')
    for (mode, corner), summary in summaries.items():
        if mode != 'shift':
            continue
        for port in args.enable:
            for check in UNCERTAINTY:
                for kind in ('registers', 'ports'):
                    if (port, check, kind) not in summary['enables']:
                        failures.append(f'{corner} shift has no {check} line for {port} to {kind}')
                        continue
                    found = summary['enables'][(port, check, kind)]
                    if found is None:
                        print(f'flat: shift {corner} {check} {port} to {kind}: no path')
                        if kind == 'registers':
                            failures.append(f'{corner} shift times no {check} path from {port} to registers')
                        continue
                    slack, delay, end = found
                    print(f'flat: shift {corner} {check} {port} to {kind}: slack {slack:.2f}, delay {delay:.2f}, to {end}')
                    if slack < 0:
                        failures.append(f'{corner} shift {check} slack from {port} {slack:.2f} ps')

    for (mode, corner), summary in summaries.items():
        if summary['clocks'] != 'propagated':
            failures.append(f'{corner} {mode} was timed with {summary["clocks"]} clocks, not through the clock trees')

    if failures:
        print('FAIL: flat timing: ' + '; '.join(failures))
        return 1
    print(f'PASS: flat timing has no negative setup or hold slack in {", ".join(args.mode)} '
          f'at {", ".join(args.corner)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
