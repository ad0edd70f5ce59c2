#!/usr/bin/env python3
# Partition views with a clock tree model

import argparse
import os
import re
import shutil
import sys

CORNERS = {'slow': 'GROUP_INSERTION', 'fast': 'GROUP_INSERTION_FAST'}
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


class ViewError(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    value = os.environ.get(name, settings.get(name))
    if value is None:
        raise ViewError(f'{name} is not set')
    try:
        return float(value)
    except ValueError:
        raise ViewError(f'{name} is not a number: {value}')


def shift_values(line, offset):
    head, quote, rest = line.partition('"')
    if not quote:
        raise ViewError(f'no table values in: {line.strip()}')
    body, quote, tail = rest.rpartition('"')
    shifted = NUMBER.sub(lambda match: f'{float(match.group()) + offset:.2f}', body)
    return f'{head}"{shifted}"{tail}'


def set_values(line, value):
    return re.sub(r'"[^"]*"', f'"{value:g}"', line)


# Timing groups of the clock pin's arcs, and the shift each table takes
def shift_group(lines, insertion):
    text = ''.join(lines)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    kind = re.search(r'timing_type\s*:\s*(\w+)', text)
    kind = kind.group(1) if kind else ''
    if kind == 'min_pulse_width' and related and related.group(1) == 'clk':
        return [], 0
    if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
        return [set_values(line, insertion) if 'values' in line else line for line in lines], 1
    if not related or related.group(1) != 'clk':
        return lines, 0
    tables = {
        'rising_edge': ('cell_rise', 'cell_fall'),
        'falling_edge': ('cell_rise', 'cell_fall'),
        'setup_rising': ('rise_constraint', 'fall_constraint'),
        'hold_rising': ('rise_constraint', 'fall_constraint'),
    }
    if kind not in tables:
        return lines, 0
    offset = -insertion if kind == 'setup_rising' else insertion
    table = None
    result = []
    for line in lines:
        opened = re.match(r'\s*(\w+)\s*\(', line)
        if opened and line.rstrip().endswith('{'):
            table = opened.group(1)
        elif line.strip() == '}':
            table = None
        if table in tables[kind] and '"' in line:
            line = shift_values(line, offset)
        result.append(line)
    return result, 1


def clock_tree_path(text):
    found = re.search(r'timing_type\s*:\s*max_clock_tree_path;[^}]*values\("([^"]*)"\)', text)
    if not found:
        raise ViewError('no max_clock_tree_path arc on the clock pin')
    return max(float(value) for value in found.group(1).split(','))


def model_view(source, target, insertion, pin_cap):
    with open(source) as handle:
        lines = handle.readlines()
    if clock_tree_path(''.join(lines)) > 0:
        shutil.copyfile(source, target)
        return 'has a clock tree, copied as it is'

    result = []
    group = None
    depth = 0
    in_clock_pin = False
    arcs = 0
    for line in lines:
        if group is not None:
            group.append(line)
            depth += line.count('{') - line.count('}')
            if depth == 0:
                shifted, count = shift_group(group, insertion)
                result.extend(shifted)
                arcs += count
                group = None
            continue
        if re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
            group = [line]
            depth = line.count('{') - line.count('}')
            continue
        pin = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if pin:
            in_clock_pin = pin.group(1) == 'clk'
        if in_clock_pin and re.match(r'\s*(rise_|fall_)?capacitance\s*:', line):
            line = re.sub(r':\s*[-\d.eE+]+', f': {pin_cap:g}', line)
        elif in_clock_pin and re.match(r'\s*(rise_|fall_)capacitance_range\s*\(', line):
            line = re.sub(r'\(.*\)', f'({pin_cap:g}, {pin_cap:g})', line)
        result.append(line)
    if group is not None:
        raise ViewError(f'{source} ends inside a timing group')
    if arcs == 0:
        raise ViewError(f'{source} has no arcs on clk')

    with open(target, 'w') as handle:
        handle.write(f'/* Clock tree of {insertion:g} ps modelled on the clock pin */\n')
        handle.writelines(result)
    return f'{arcs} arcs moved by {insertion:g} ps'


def main():
    parser = argparse.ArgumentParser(description='Partition views with a clock tree model')
    parser.add_argument('--views', required=True, help='folder of the partition views')
    parser.add_argument('--config', required=True, help='the top level config.mk')
    parser.add_argument('--out', required=True, help='folder for the modelled views')
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        pin_cap = setting(settings, 'GROUP_CLOCK_PIN_CAP')
        os.makedirs(args.out, exist_ok=True)
        lef = os.path.join(args.views, 'ivfs_group.lef')
        if not os.path.isfile(lef):
            raise ViewError(f'{lef} is missing')
        shutil.copyfile(lef, os.path.join(args.out, 'ivfs_group.lef'))
        for corner, name in CORNERS.items():
            source = os.path.join(args.views, f'ivfs_group_{corner}.lib')
            if not os.path.isfile(source):
                raise ViewError(f'{source} is missing')
            target = os.path.join(args.out, f'ivfs_group_{corner}.lib')
            outcome = model_view(source, target, setting(settings, name), pin_cap)
            print(f'tree views: {corner}: {outcome}')
    except (OSError, ViewError) as error:
        print(f'tree views: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
