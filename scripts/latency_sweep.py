#!/usr/bin/env python3
# Workload list time against memory latency

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FIGURE = re.compile(r'^FIGURE list_cycles (\d+)\s*$')
LIST_TIME = re.compile(r'^\[ivfs_tb\] list (\d+) took (\d+) cycles\s*$')
FIXED = re.compile(r'^\[ivfs_tb\] memory latency fixed at (\d+) cycles\s*$')


class SweepError(Exception):
    pass


def simulate(template, latency, work, timeout):
    # Fill the plusargs in and run from the project's root
    command = [word.format(plusargs=f'+memory_latency={latency}') for word in shlex.split(template)]
    log_path = os.path.join(work, f'latency_{latency}.log')
    print(f'latency {latency}: simulating, log {log_path}', flush=True)
    started = time.monotonic()
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except OSError as error:
            raise SweepError(f'latency {latency}: cannot start the simulator: {error}')
        except subprocess.TimeoutExpired:
            raise SweepError(f'latency {latency}: no end within {timeout} s (log {log_path})')
    elapsed = time.monotonic() - started
    print(f'latency {latency}: done in {elapsed:.1f} s, exit status {status}', flush=True)
    return log_path, status, elapsed


def read_log(latency, log_path, status):
    # Take the figure and the list times; a run without them is a failure
    with open(log_path) as log:
        lines = [line.rstrip('\n') for line in log]
    passed = any(line.strip() == 'BENCH PASS' for line in lines)
    failed = any(line.startswith('BENCH FAIL') for line in lines)
    if status != 0 or not passed or failed:
        raise SweepError(f'latency {latency}: the run did not pass (status {status}, log {log_path})')
    fixed = [int(match.group(1)) for match in map(FIXED.match, lines) if match]
    if fixed != [latency]:
        raise SweepError(f'latency {latency}: the bench did not report its latency fixed at {latency} (log {log_path})')
    figures = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
    lists = [int(match.group(2)) for match in map(LIST_TIME.match, lines) if match]
    if len(figures) != 1 or not lists or max(lists) != figures[0]:
        raise SweepError(f'latency {latency}: no single list_cycles figure that the list times agree with (log {log_path})')
    return figures[0], lists


def main():
    parser = argparse.ArgumentParser(description='Workload list time against a fixed memory latency')
    parser.add_argument('--simulate', required=True,
                        help='simulator command for one workload run, with {plusargs} where the latency goes')
    parser.add_argument('--work', required=True, help='folder for the logs')
    parser.add_argument('--jobs', type=int, default=5)
    parser.add_argument('--limit', type=int, default=1100, help='list_cycles limit')
    parser.add_argument('--list-beats', type=int, default=1024)
    parser.add_argument('--slots', type=int, default=128)
    parser.add_argument('--timeout', type=int, default=900, help='seconds a run')
    parser.add_argument('latencies', nargs='+', type=int)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # run the latencies side by side
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, args.simulate, latency, args.work, args.timeout)
                   for latency in args.latencies]
        runs = []
        for future in futures:
            try:
                runs.append(future.result())
            except SweepError as error:
                runs.append(error)
    wall = time.monotonic() - started

    # read every log before judging any
    rows = []
    errors = []
    for latency, run in zip(args.latencies, runs):
        try:
            if isinstance(run, SweepError):
                raise run
            log_path, status, elapsed = run
            figure, lists = read_log(latency, log_path, status)
        except SweepError as error:
            errors.append(str(error))
            continue
        rows.append((latency, figure, lists, elapsed))

    # print the table
    turns = args.list_beats / args.slots
    print()
    print(f'{"latency":>8} {"return":>7} {"list_cycles":>12} {"slot turn":>10} {"turn - latency":>15} '
          f'{"within":>7} {"run s":>6}   lists measured')
    for latency, figure, lists, elapsed in rows:
        turn = figure / turns
        within = 'yes' if figure <= args.limit else 'no'
        print(f'{latency:>8} {latency + 1:>7} {figure:>12} {turn:>10.1f} {turn - latency:>15.1f} '
              f'{within:>7} {elapsed:>6.1f}   {" ".join(str(cycles) for cycles in lists)}')
    print()
    print('latency: cycles from a request to its return being presented; return: to its transfer')
    print(f'slot turn: list_cycles / ({args.list_beats} beats / {args.slots} slots)')
    within = [latency for latency, figure, _, _ in rows if figure <= args.limit]
    beyond = [latency for latency, figure, _, _ in rows if figure > args.limit]
    if within:
        print(f'largest latency run with list_cycles within {args.limit}: {max(within)}')
    if beyond:
        print(f'smallest latency run with list_cycles above {args.limit}: {min(beyond)}')
    print(f'{len(runs)} runs, {args.jobs} at a time, {wall:.0f} s')

    for error in errors:
        print(f'latency-sweep: {error}')
    if errors:
        print(f'latency-sweep: FAIL, {len(errors)} of {len(runs)} runs unusable')
        sys.exit(1)


if __name__ == '__main__':
    main()
