#!/usr/bin/env python3
# Clock insertion, skew and tap matching of the block

import argparse
import os
import re
import sys

TARGET_CORNER = 'SS'
LIMITS = {
    'insertion': 650.0,
    'partition_skew': 60.0,
    'block_skew': 120.0,
    'tap_spread': 15.0,
}
NUMBER = r'(-?\d+(?:\.\d+)?)'


class ReportError(Exception):
    pass


def read_arrivals(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path} is missing; the flat session did not finish')
    report = {'sinks': {}, 'entries': {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip('\n')
            if ended:
                raise ReportError(f'{path}:{number}: text after the end: {text}')
            words = text.split()
            if words[:1] in (['corner'], ['clocks']) and len(words) == 2:
                report[words[0]] = words[1]
            elif words[:1] == ['skipped'] and len(words) == 2 and words[1].isdigit():
                report['skipped'] = int(words[1])
            elif match := re.fullmatch(rf'sink (\S+) {NUMBER} {NUMBER}', text):
                pin, early, late = match.groups()
                if pin in report['sinks']:
                    raise ReportError(f'{path}:{number}: {pin} is given twice')
                report['sinks'][pin] = (float(early), float(late))
            elif match := re.fullmatch(rf'entry (\S+) (\S+) {NUMBER} {NUMBER}', text):
                partition, pin, early, late = match.groups()
                report['entries'].setdefault(partition, []).append((pin, float(early), float(late)))
            elif text == 'end':
                ended = True
            else:
                raise ReportError(f'{path}:{number}: cannot read "{text}"')
    if not ended:
        raise ReportError(f'{path} has no end line; the session stopped early')
    for key in ('corner', 'clocks', 'skipped'):
        if key not in report:
            raise ReportError(f'{path} has no {key} line')
    if not report['sinks']:
        raise ReportError(f'{path} lists no register clock pin')
    return report


def nominal(early, late):
    # The mean of early and late arrival, which the symmetric 5% derates leave
    # at the underated delay
    return (early + late) / 2.0


def figures(report, partitions):
    groups = {partition: [] for partition in partitions}
    groups['top'] = []
    for pin, (early, late) in report['sinks'].items():
        owner = pin.split('/', 1)[0]
        groups[owner if owner in partitions else 'top'].append(nominal(early, late))
    for partition in partitions:
        if not groups[partition]:
            raise ReportError(f'no register clock pin inside {partition}')
        if partition not in report['entries']:
            raise ReportError(f'no clock entry arrival for {partition}')
    everything = [time for times in groups.values() for time in times]
    result = {
        'sinks': len(everything),
        'insertion_max': max(everything),
        'insertion_min': min(everything),
        'block_skew': max(everything) - min(everything),
        'skew': {name: (max(times) - min(times), len(times)) for name, times in groups.items() if times},
        'taps': {},
    }
    result['inside'] = {}
    for partition in partitions:
        times = [nominal(early, late) for _, early, late in report['entries'][partition]]
        entry = sum(times) / len(times)
        result['taps'][partition] = (entry, len(times))
        result['inside'][partition] = (min(groups[partition]) - entry, max(groups[partition]) - entry)
    taps = [time for time, _ in result['taps'].values()]
    result['tap_spread'] = max(taps) - min(taps)
    return result


def main():
    parser = argparse.ArgumentParser(description='Judge the clock arrivals of the flat timing sessions')
    parser.add_argument('--reports', required=True, help='folder with a subfolder of reports for each corner')
    parser.add_argument('--corner', action='append', required=True, help='corner to report; SS is judged')
    parser.add_argument('--partition', action='append', required=True, help='instance of a partition copy')
    args = parser.parse_args()

    if TARGET_CORNER not in args.corner:
        print(f'clock: the targets are set at {TARGET_CORNER}, which is not among {", ".join(args.corner)}')
        print('FAIL: clock targets not judged')
        return 1
    results = {}
    try:
        for corner in args.corner:
            report = read_arrivals(os.path.join(args.reports, corner, 'clock_pins.txt'))
            if report['corner'] != corner:
                raise ReportError(f'{args.reports}/{corner} holds the arrivals of {report["corner"]}')
            results[corner] = (report, figures(report, args.partition))
    except ReportError as error:
        print(f'clock: {error}')
        print('FAIL: clock targets not judged')
        return 1

    print(f'clock: arrivals of clk at the register clock pins from the clk port, in ps, from {args.reports};')
    print('clock: each is the mean of early and late arrival; macros and clock gates are no sinks')
    failures = []
    for corner, (report, result) in results.items():
        judged = corner == TARGET_CORNER
        print(f'clock: {corner}: {result["sinks"]} sinks ({report["skipped"]} macro and clock gate pins left out), '
              f'clocks {report["clocks"]}')
        print(f'clock: {corner}: insertion {result["insertion_min"]:.1f} to {result["insertion_max"]:.1f}'
              + (f' (at most {LIMITS["insertion"]:g})' if judged else ''))
        for name, (skew, count) in result['skew'].items():
            limit = f' (at most {LIMITS["partition_skew"]:g})' if judged and name != 'top' else ''
            print(f'clock: {corner}: skew in {name} {skew:.1f} over {count} sinks{limit}')
        print(f'clock: {corner}: skew over the block {result["block_skew"]:.1f}'
              + (f' (at most {LIMITS["block_skew"]:g})' if judged else ''))
        for partition, (time, count) in result['taps'].items():
            low, high = result['inside'][partition]
            print(f'clock: {corner}: clk enters {partition} at {time:.1f} (mean over {count} entry pins), '
                  f'then takes {low:.1f} to {high:.1f} to its registers')
        print(f'clock: {corner}: tap spread {result["tap_spread"]:.1f}'
              + (f' (at most {LIMITS["tap_spread"]:g})' if judged else ''))
        if not judged:
            continue
        if result['insertion_max'] > LIMITS['insertion']:
            failures.append(f'insertion {result["insertion_max"]:.1f} ps')
        for name, (skew, _) in result['skew'].items():
            if name != 'top' and skew > LIMITS['partition_skew']:
                failures.append(f'skew in {name} {skew:.1f} ps')
        if result['block_skew'] > LIMITS['block_skew']:
            failures.append(f'skew over the block {result["block_skew"]:.1f} ps')
        if result['tap_spread'] > LIMITS['tap_spread']:
            failures.append(f'tap spread {result["tap_spread"]:.1f} ps')
        if report['clocks'] != 'propagated':
            failures.append(f'clocks are {report["clocks"]}, so no tree was timed')

    if failures:
        print(f'FAIL: clock targets at {TARGET_CORNER}: ' + '; '.join(failures))
        return 1
    print(f'PASS: clock targets met at {TARGET_CORNER}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
