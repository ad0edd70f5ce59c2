#!/usr/bin/env python3
# Workload list time against memory latency

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

FIGURE = re.compile(r'^FIGURE list_cycles (\d+)\s*$')
LIST_TIME = re.compile(r'^\[ivfs_tb\] list (\d+) took (\d+) cycles\s*$')
FIXED = re.compile(r'^\[ivfs_tb\] memory latency fixed at (\d+) cycles\s*$')
SEED = re.compile(r'^\[ivfs_tb\] test workload seed (\d+)\s*$')


class SweepError(Exception):
    pass


PRINT_LOCK = threading.Lock()


def report(text):
    # Print a whole line at once, since runs end side by side
    with PRINT_LOCK:
        print(text, flush=True)


def parse_seeds(text):
    # Take a list such as 1-200 or 3,17,40-60
    seeds = []
    for part in text.split(','):
        first, dash, last = part.strip().partition('-')
        try:
            low = int(first)
            high = int(last) if dash else low
        except ValueError:
            raise argparse.ArgumentTypeError(f'seeds: cannot read "{part}"')
        if low < 1 or high < low:
            raise argparse.ArgumentTypeError(f'seeds: "{part}" is no range of positive seeds')
        seeds.extend(range(low, high + 1))
    if len(set(seeds)) != len(seeds):
        raise argparse.ArgumentTypeError('seeds: a seed is given twice')
    return seeds


def run_name(latency, seed):
    return f'latency {latency}' if seed is None else f'latency {latency} seed {seed}'


def simulate(template, latency, seed, work, timeout, quiet):
    # Fill the plusargs in and run from the project's root
    plusargs = [f'+memory_latency={latency}']
    log_name = f'latency_{latency}.log'
    if seed is not None:
        plusargs.append(f'+seed={seed}')
        log_name = f'latency_{latency}_seed_{seed}.log'
    command = []
    for word in shlex.split(template):
        if word == '{plusargs}':
            command.extend(plusargs)
        else:
            command.append(word)
    name = run_name(latency, seed)
    log_path = os.path.join(work, log_name)
    if not quiet:
        report(f'{name}: simulating, log {log_path}')
    started = time.monotonic()
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except OSError as error:
            raise SweepError(f'{name}: cannot start the simulator: {error}')
        except subprocess.TimeoutExpired:
            raise SweepError(f'{name}: no end within {timeout} s (log {log_path})')
    elapsed = time.monotonic() - started
    if not quiet:
        report(f'{name}: done in {elapsed:.1f} s, exit status {status}')
    return log_path, status, elapsed


def read_log(latency, seed, log_path, status):
    # Take the figure and the list times; a run without them is a failure
    name = run_name(latency, seed)
    with open(log_path) as log:
        lines = [line.rstrip('\n') for line in log]
    passed = any(line.strip() == 'BENCH PASS' for line in lines)
    failed = any(line.startswith('BENCH FAIL') for line in lines)
    if status != 0 or not passed or failed:
        raise SweepError(f'{name}: the run did not pass (status {status}, log {log_path})')
    fixed = [int(match.group(1)) for match in map(FIXED.match, lines) if match]
    if fixed != [latency]:
        raise SweepError(f'{name}: the bench did not report its latency fixed at {latency} (log {log_path})')
    seeds = [int(match.group(1)) for match in map(SEED.match, lines) if match]
    if seed is not None and seeds != [seed]:
        raise SweepError(f'{name}: the bench did not report its seed as {seed} (log {log_path})')
    figures = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
    lists = [int(match.group(2)) for match in map(LIST_TIME.match, lines) if match]
    if len(figures) != 1 or not lists or max(lists) != figures[0]:
        raise SweepError(f'{name}: no single list_cycles figure that the list times agree with (log {log_path})')
    return figures[0], lists


def run_one(args, latency, seed):
    # Simulate and read one run; draws report each result as it comes
    log_path, status, elapsed = simulate(args.simulate, latency, seed, args.work, args.timeout, seed is not None)
    try:
        figure, lists = read_log(latency, seed, log_path, status)
    except SweepError as error:
        if seed is not None:
            report(f'{run_name(latency, seed)}: unusable after {elapsed:.1f} s')
        raise error
    if seed is not None:
        mark = '' if figure <= args.limit else f', above {args.limit}'
        report(f'{run_name(latency, seed)}: list_cycles {figure}{mark}, {elapsed:.1f} s')
    return figure, lists, elapsed


def run_all(args, pairs):
    # Run side by side and keep each result or error in order
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, latency, seed) for latency, seed in pairs]
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except SweepError as error:
                results.append(error)
    return results


def print_sweep(args, rows, runs, wall):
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
    print(f'{runs} runs, {args.jobs} at a time, {wall:.0f} s')


def print_draws(args, draws, runs, wall):
    # One row a latency, with the seeds that went above the limit
    print()
    print(f'{"latency":>8} {"return":>7} {"draws":>6} {"worst":>6} {"mean":>8} {"above " + str(args.limit):>11}'
          f'   worst seed, seeds above')
    above_total = 0
    for latency in args.latencies:
        figures = draws.get(latency, {})
        if not figures:
            print(f'{latency:>8} {latency + 1:>7} {0:>6}')
            continue
        worst_seed = max(figures, key=lambda seed: (figures[seed], -seed))
        above = sorted(seed for seed, figure in figures.items() if figure > args.limit)
        above_total += len(above)
        listed = ' '.join(str(seed) for seed in above[:20])
        if len(above) > 20:
            listed += f' and {len(above) - 20} more'
        print(f'{latency:>8} {latency + 1:>7} {len(figures):>6} {figures[worst_seed]:>6} '
              f'{statistics.mean(figures.values()):>8.1f} {len(above):>11}   {worst_seed}, {listed or "none"}')
    print()
    print('latency: cycles from a request to its return being presented; return: to its transfer')
    print(f'{runs} runs, {args.jobs} at a time, {wall:.0f} s')
    return above_total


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
    parser.add_argument('--seeds', type=parse_seeds,
                        help='run every latency at each of these bench seeds (such as 1-200 or 3,40-60), '
                             'and fail if any draw is above the limit')
    parser.add_argument('latencies', nargs='+', type=int)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    prefix = 'latency-sweep' if args.seeds is None else 'latency-draws'

    # run the latencies, or every latency and seed, side by side
    if args.seeds is None:
        pairs = [(latency, None) for latency in args.latencies]
    else:
        pairs = [(latency, seed) for latency in args.latencies for seed in args.seeds]
        print(f'{len(args.seeds)} seeds at latencies {" ".join(str(latency) for latency in args.latencies)}, '
              f'{len(pairs)} runs, {args.jobs} at a time', flush=True)
    started = time.monotonic()
    results = run_all(args, pairs)
    wall = time.monotonic() - started

    # judge only once every run has ended
    errors = [str(result) for result in results if isinstance(result, SweepError)]
    if args.seeds is None:
        rows = [(latency, *result) for (latency, _), result in zip(pairs, results)
                if not isinstance(result, SweepError)]
        print_sweep(args, rows, len(results), wall)
        above = 0
    else:
        draws = {}
        for (latency, seed), result in zip(pairs, results):
            if not isinstance(result, SweepError):
                draws.setdefault(latency, {})[seed] = result[0]
        above = print_draws(args, draws, len(results), wall)

    for error in errors:
        print(f'{prefix}: {error}')
    if errors:
        print(f'{prefix}: FAIL, {len(errors)} of {len(results)} runs unusable')
    if above:
        print(f'{prefix}: FAIL, {above} of {len(results)} draws above {args.limit} cycles')
    if errors or above:
        sys.exit(1)
    if args.seeds is not None:
        print(f'{prefix}: PASS, {len(results)} draws within {args.limit} cycles')


if __name__ == '__main__':
    main()
