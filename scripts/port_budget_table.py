#!/usr/bin/env python3
"""Port budget table from the worst setup path of each group of ports."""

import argparse
import re
import sys
from pathlib import Path

EDGES = [
    ('rdresp_in', '``rdresp_valid``, ``rdresp_tag``, ``rdresp_data``'),
    ('rdreq_ready_in', '``rdreq_ready``'),
    ('rdreq_out', '``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``'),
    ('rdresp_ready_out', '``rdresp_ready``'),
    ('fill_in', '``fill_valid``, ``fill_first``, ``fill_last``, ``fill_data``'),
    ('fill_ready_out', '``fill_ready``'),
    ('probe_in', '``probe_valid``, ``probe_data``'),
    ('result_ready_in', '``result_ready``'),
    ('probe_ready_out', '``probe_ready``'),
    ('result_out', '``result_valid``, ``result_data``'),
    ('dma_west_in', '``dma_west_valid``, ``dma_west_data``'),
    ('dma_east_ready_in', '``dma_east_ready``'),
    ('dma_west_ready_out', '``dma_west_ready``'),
    ('dma_east_out', '``dma_east_valid``, ``dma_east_data``'),
    ('register_in', '``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``'),
    ('register_out', '``reg_ack``, ``reg_rdata``'),
]
BUFFER_PREFIXES = ('input', 'output', 'port_buffer', 'rebuffer', 'load_slew', 'hold', 'split', 'wire', 'max_cap', 'fanout')
DERATE = 0.05
POINT = re.compile(r'^\s*(?:\d+\s+[\d.]+\s+)?(?P<slew>[\d.]+)?\s+(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<edge>[\^v])?\s*(?P<text>.*)$')


def fail(message):
    print(f'port-budgets: {message}')
    sys.exit(1)


def parse(path):
    lines = path.read_text().splitlines()
    start = next((l.split(':', 1)[1].strip() for l in lines if l.startswith('Startpoint:')), None)
    end = next((l.split(':', 1)[1].strip() for l in lines if l.startswith('Endpoint:')), None)
    slack = next((float(l.split()[0]) for l in lines if 'slack (' in l), None)
    if start is None or end is None or slack is None:
        fail(f'{path} holds no complete path')
    # Split into the launch part, up to the data arrival, and the capture part
    arrival_at = next(i for i, l in enumerate(lines) if 'data arrival time' in l)
    launch, capture = lines[:arrival_at], lines[arrival_at + 1:]
    result = {'start': start.split()[0], 'end': end.split()[0], 'slack': slack,
              'buffers': 0.0, 'logic': 0.0, 'wires': 0.0, 'clock_to_q': 0.0}
    previous_time = None
    launch_clock = None
    in_data = False
    for line in launch:
        match = POINT.match(line)
        if not match or not match['text']:
            continue
        text, delay, time = match['text'], float(match['delay']), float(match['time'])
        if 'input external delay' in text:
            result['outside'] = delay
            launch_clock = time - delay
            in_data = True
            continue
        if not in_data:
            if text.endswith('/CLK (' + text.split('(')[-1]) and '/CLK' in text:
                launch_clock = time
                in_data = True
            continue
        name = text.split()[0]
        if ' (in)' in text or ' (out)' in text or text.endswith('/A') or '/' in name and ('(' in text):
            pass
        cell = name.split('/')[0]
        pin = name.split('/')[-1] if '/' in name else ''
        if '/' not in name:
            result['wires'] += delay
        elif pin in ('Y', 'QN', 'Q', 'CON', 'SN'):
            if cell.endswith('_') and '$' in cell or pin in ('QN', 'Q'):
                result['clock_to_q'] += delay
            elif cell.startswith(BUFFER_PREFIXES):
                result['buffers'] += delay
            else:
                result['logic'] += delay
        else:
            result['wires'] += delay
    result['launch_clock'] = launch_clock
    for line in capture:
        match = POINT.match(line)
        if not match or not match['text']:
            continue
        text, delay, time = match['text'], float(match['delay']), float(match['time'])
        if 'clock uncertainty' in text:
            result['uncertainty'] = -delay
        elif 'clock reconvergence pessimism' in text:
            result['crpr'] = delay
        elif 'library setup time' in text:
            result['setup'] = -delay
        elif 'output external delay' in text:
            result['outside'] = -delay
        elif '/CLK' in text or (text.split()[0].endswith('/CLK')):
            result['capture_clock'] = time
    if 'capture_clock' not in result:
        # Output ports: the reference register's arrival stands for the capture clock
        for line in capture:
            match = POINT.match(line)
            if match and match['text'] and match['edge']:
                result['capture_clock'] = float(match['time'])
    for key in ('outside', 'uncertainty', 'capture_clock'):
        if key not in result:
            fail(f'{path} has no {key.replace("_", " ")}')
    result.setdefault('setup', 0.0)
    result.setdefault('crpr', 0.0)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reports', required=True, type=Path)
    parser.add_argument('--period', type=float, default=833.0)
    parser.add_argument('--min-slack', type=float, default=None,
                        help='fail when a group of ports has less setup slack, in ps')
    args = parser.parse_args()
    rows = []
    for name, label in EDGES:
        path = args.reports / f'{name}_max.rpt'
        if not path.is_file():
            fail(f'{path} is missing')
        p = parse(path)
        period = 4000.0 if name.startswith('register') else args.period
        launch = p['launch_clock']
        capture = p['capture_clock'] - period
        # Derate share: the late launch branch and the early capture branch
        derate = launch * DERATE / (1 + DERATE) + capture * DERATE / (1 - DERATE)
        rows.append((label, p['start'], p['end'], p['outside'], p['buffers'], p['wires'], p['logic'] + p['clock_to_q'],
                     launch, capture, derate, p['uncertainty'], p['setup'], p['slack']))
    header = ('Ports', 'From', 'To', 'Outside', 'Buffers', 'Wires', 'Logic', 'Launch clock', 'Capture clock',
              'Derate', 'Uncertainty', 'Setup', 'Slack')
    print('.. list-table::\n   :header-rows: 1\n')
    for row in [header] + rows:
        cells = [row[0], f'``{row[1]}``', f'``{row[2]}``'] if row is not header else list(row[:3])
        cells += [c if row is header else f'{c:.1f}' for c in row[3:]]
        print('   * - ' + '\n     - '.join(cells))
    print()
    if args.min_slack is not None:
        short = [(row[0], row[-1]) for row in rows if row[-1] < args.min_slack]
        for label, slack in short:
            print(f'port-budgets: FAIL {label} has {slack:.1f} ps of setup slack, target {args.min_slack:.1f}',
                  file=sys.stderr)
        if short:
            sys.exit(1)
        print(f'port-budgets: every group of ports has at least {args.min_slack:.1f} ps of setup slack',
              file=sys.stderr)


if __name__ == '__main__':
    main()
