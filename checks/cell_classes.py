#!/usr/bin/env python3
# Placed cells by class and unit

import argparse
import csv
import os
import re
import sys

from gate_netlist import NetlistError, read_netlist
from layout_cells import LayoutError, copies_argument, read_def, read_lefs

CLASSES = ('logic', 'clock tree', 'hold', 'setup repair', 'design repair', 'tie', 'scan')
LEFT_OUT = ('physical', 'macro', 'partition')

# Names that the layout flow gives the cells that it inserts. OpenROAD's tree
# builder, repairs and port buffering name theirs by these prefixes, and the
# H-tree, memory clock, late port and scan-out buffers come from the project's
# own flow scripts. A name that looks inserted but fits none of them fails the
# check, so that a new kind of inserted cell cannot fall into a unit's logic.
BUFFER = r'(BUF|HB|INV|CKINV)\w*'
LOGIC = r'(?!TIE|ICG|DFF|SDF|DHL|DLL)\w+'
FLOW_NAMES = (
    ('clock tree', re.compile(r'clkbuf_\S+|clkload\d+|clkinv_\S+|htree_\S+|memory_clock_buf_\d+|reg_clk_delay_\d+'),
     re.compile(BUFFER)),
    ('hold', re.compile(r'hold\d+'), re.compile(BUFFER)),
    ('setup repair', re.compile(r'(rebuffer|split)\d+'), re.compile(BUFFER)),
    ('setup repair', re.compile(r'(clone|remap)\d+'), re.compile(LOGIC)),
    ('design repair', re.compile(r'(load_slew|max_cap|max_length|wire|fanout|input|output)\d+|port_buffer_\d+'),
     re.compile(BUFFER)),
    ('scan', re.compile(r'scan(_dma)?_out_buffer_\d+|scan_input_buffer_\d+|partition_output_buffer_?\d*'
                        r'|scan(_dma)?_en_(tree|feed)_buffer'), re.compile(BUFFER)),
    ('scan', re.compile(r'\S*lockup\S*'), re.compile(r'(DHL|DLL)\w*')),
)
INSERTED_LOOK = re.compile(r'[A-Za-z]+(_[A-Za-z]+)*_?\d+')

# Names that synthesis leaves: its own wires, registers and kept instances
UNNAMED = re.compile(r'_\d+_')
OWN_NAME = re.compile(r'[A-Za-z]\w*(\[\d+\])*\$_\w+|u_\w+')
UNIT_PART = re.compile(r'g_\w+\[\d+\]|u_\w+')

SCAN_FLOP = re.compile(r'SDF\w*')
FLOP_TWIN = re.compile(r'DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)')
TIE = re.compile(r'TIE(HI|LO)\w*')
GATE = re.compile(r'ICG\w*')
BUFFER_MASTER = re.compile(r'(BUF|HB)\w*')
INVERTER_MASTER = re.compile(r'(INV|CKINV)\w*')


class CheckError(Exception):
    pass


def say(text):
    print(f'cells: {text}', flush=True)


# Pin directions and clock pins of every LEF macro
def read_pins(paths):
    pins = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) >= 2:
                    name = words[1]
                    pins[name] = {}
                elif name and words[0] == 'PIN' and len(words) >= 2:
                    # Bus pins are given one bit a pin
                    pin = re.sub(r'\[\d+\]$', '', words[1])
                    pins[name].setdefault(pin, ['input', False])
                elif name and pin and words[0] == 'DIRECTION':
                    pins[name][pin][0] = words[1].lower()
                elif name and pin and words[:2] == ['USE', 'CLOCK']:
                    pins[name][pin][1] = True
                elif name and pin and words[:2] == ['END', pin]:
                    pin = None
                elif name and words[:2] == ['END', name]:
                    name = None
    return pins


def unit_of(name):
    parts = name.split('.')
    for index, part in enumerate(parts[:-1]):
        if not UNIT_PART.fullmatch(part):
            break
        if part.startswith('u_'):
            return re.sub(r'\[\d+\]', '[*]', '.'.join(parts[:index + 1])), '.'.join(parts[:index + 1])
    raise CheckError(f'cannot tell the unit of {name}')


# Class of a cell and its unit by name, or None where the unit comes from the
# cell's connections
def classify(name, master, kind, levels):
    if kind == 'physical':
        return 'physical', None
    if kind == 'macro':
        return ('partition' if master in levels else 'macro'), (None if '.' not in name else unit_of(name))
    for cell_class, pattern, masters in FLOW_NAMES:
        if pattern.fullmatch(name):
            if not masters.fullmatch(master):
                raise CheckError(f'{name} is named as {cell_class} but is a {master}')
            return cell_class, None
    if TIE.fullmatch(master):
        return 'tie', None
    if UNNAMED.fullmatch(name):
        return ('clock tree' if GATE.fullmatch(master) else 'logic'), None
    if '.' in name:
        return ('clock tree' if GATE.fullmatch(master) else 'logic'), unit_of(name)
    if OWN_NAME.fullmatch(name) and not INSERTED_LOOK.fullmatch(name):
        return ('clock tree' if GATE.fullmatch(master) else 'logic'), ('(own)', '(own)')
    raise CheckError(f'cannot classify {name} ({master})')


# Net connections of a flat netlist, with every bit joined through assigns
def connections(module, pins, path):
    parent = {}

    def find(bit):
        root = bit
        while root in parent:
            root = parent[root]
        while bit != root:
            parent[bit], bit = root, parent[bit]
        return root

    for left, right in module.assigns:
        first, second = find(left), find(right)
        if first != second:
            parent[second] = first
    outputs = {}
    inputs = {}
    clock_loads = {}
    for master, name, connected in module.instances:
        if master not in pins:
            raise CheckError(f'{path}: no LEF for {master} ({name})')
        outputs[name] = set()
        inputs[name] = set()
        for pin, bits in connected.items():
            if pin not in pins[master]:
                raise CheckError(f'{path}: {name} ({master}) has no pin {pin}')
            direction, clock = pins[master][pin]
            for bit in bits:
                if bit.startswith("1'b"):
                    continue
                net = find(bit)
                if direction == 'output':
                    outputs[name].add(net)
                else:
                    inputs[name].add(net)
                    if clock or pin.lower() == 'clk':
                        clock_loads[net] = clock_loads.get(net, 0) + 1
    loads = {}
    drivers = {}
    for name, nets in inputs.items():
        for net in nets:
            loads.setdefault(net, []).append(name)
    for name, nets in outputs.items():
        for net in nets:
            drivers.setdefault(net, []).append(name)
    ports = {find(bit): direction for port in module.ports
             for direction in [module.directions.get(port)] for bit in module.bits_of(port)}
    return outputs, inputs, loads, drivers, clock_loads, ports


# Units reached from a cell through cells that have no unit of their own,
# forwards to their loads or backwards to their drivers
def cone_units(start_nets, step, named, ports, port_direction, memo):
    cell_nets, net_cells = step

    def expand(nets):
        units = set()
        children = []
        for net in nets:
            if ports.get(net) == port_direction:
                units.add(('(ports)', '(ports)'))
            for other in net_cells(net):
                if other in named:
                    units.add(named[other])
                else:
                    children.append(other)
        return units, children

    # Walk the cells below in post-order, so that each takes its children's units
    units, children = expand(start_nets)
    work = [(child, False) for child in children]
    active = set()
    while work:
        cell, done = work.pop()
        if done:
            own, below = expand(cell_nets(cell))
            for child in below:
                own |= memo.get(child, set())
            memo[cell] = own
            active.discard(cell)
            continue
        if cell in memo or cell in active:
            continue
        active.add(cell)
        work.append((cell, True))
        _, below = expand(cell_nets(cell))
        work.extend((child, False) for child in below if child not in memo and child not in active)
    for child in children:
        units |= memo.get(child, set())
    return units


# A cell without a unit in its name goes to the one unit whose cells it feeds,
# else to the one unit among those that also drive it
def attribute(free, named, outputs, inputs, loads, drivers, ports):
    forward_memo = {}
    backward_memo = {}
    forward = (lambda cell: outputs[cell], lambda net: loads.get(net, ()))
    backward = (lambda cell: inputs[cell], lambda net: drivers.get(net, ()))
    units = {}
    ways = {'forward': 0, 'backward': 0, 'shared': 0}

    # Ports and partition pins stand outside every unit
    def keys(found):
        return {unit for unit, _ in found if unit != '(ports)' and not unit.endswith(' pins')}

    for cell in sorted(free):
        ahead = cone_units(outputs[cell], forward, named, ports, 'output', forward_memo)
        if len(keys(ahead)) == 1:
            units[cell] = min(unit for unit in ahead if unit[0] in keys(ahead))
            ways['forward'] += 1
            continue
        behind = cone_units(inputs[cell], backward, named, ports, 'input', backward_memo)
        common = (keys(behind) & keys(ahead)) if keys(ahead) else keys(behind)
        outside = sorted(unit for unit in ahead if unit[0].endswith(' pins'))
        if len(common) == 1:
            units[cell] = min(unit for unit in behind if unit[0] in common)
            ways['backward'] += 1
        elif not common and not keys(ahead) and outside:
            units[cell] = outside[0]
            ways['forward'] += 1
        else:
            units[cell] = ('(shared)', '(shared)')
            ways['shared'] += 1
    return units, ways


# Class and unit of every cell of one netlist
def count_cells(cells, module, pins, masters, levels, path):
    outputs, inputs, loads, drivers, clock_loads, ports = connections(module, pins, path)
    classes = {}
    named = {}
    free = set()
    for name, master in cells:
        kind = masters[master][0]
        cell_class, unit = classify(name, master, kind, levels)
        if cell_class == 'logic' and (BUFFER_MASTER.fullmatch(master) or INVERTER_MASTER.fullmatch(master)):
            nets = outputs.get(name, ())
            if nets and all(clock_loads.get(net, 0) == len(loads.get(net, ())) > 0 for net in nets):
                cell_class = 'clock tree'
        classes[name] = (cell_class, master)
        if cell_class == 'physical':
            continue
        if unit is None and cell_class in LEFT_OUT:
            unit = (f'{master} pins' if cell_class == 'partition' else '(own)', name)
        if unit is None:
            free.add(name)
        else:
            named[name] = unit
    missing = sorted(name for name in free if name not in outputs)
    if missing:
        raise CheckError(f'{path}: {len(missing)} cells are not in the netlist, such as {missing[0]}')
    found, ways = attribute(free, named, outputs, inputs, loads, drivers, ports)
    named.update(found)
    return classes, named, ways


def read_counts(path):
    counts = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2 or not words[1].isdigit():
                    raise CheckError(f'{path}:{number}: cannot read "{line.strip()}"')
                counts[words[0]] = int(words[1])
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    for key in ('total', 'macros', 'buffers', 'ties', 'logic_cells'):
        if key not in counts:
            raise CheckError(f'{path}: no {key}')
    return counts


def only_module(modules, design, path):
    if design not in modules:
        raise CheckError(f'{path}: no module {design}')
    return modules[design]


def flop_twin(master):
    match = FLOP_TWIN.fullmatch(master)
    return f'SDF{match.group(1)}x{match.group(2)}_{match.group(3)}' if match else master


def measure_level(design, paths, pins, masters, levels):
    def_path, netlist_path, synth_path, counts_path = paths

    # Read the placed cells and check them against the final netlist
    say(f'{design}: reading {def_path}')
    name_in_def, components = read_def(def_path)
    if name_in_def != design:
        raise CheckError(f'{def_path} holds {name_in_def}, not {design}')
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        raise CheckError(f'{def_path}: no LEF for {", ".join(unknown[:5])}')
    say(f'{design}: reading {netlist_path}')
    final = only_module(read_netlist(netlist_path), design, netlist_path)
    placed = {name for name, master in components if masters[master][0] != 'physical'}
    listed = {name.lstrip('\\') for _, name, _ in final.instances}
    if placed != listed:
        extra = sorted(placed - listed)[:3] + sorted(listed - placed)[:3]
        raise CheckError(f'{def_path} and {netlist_path} hold different cells, such as {", ".join(extra)}')
    final.instances = [(master, name.lstrip('\\'), pins_of) for master, name, pins_of in final.instances]
    classes, units, ways = count_cells(components, final, pins, masters, levels, netlist_path)
    say(f'{design}: {ways["forward"] + ways["backward"] + ways["shared"]} cells without a unit '
        f'in their name: {ways["forward"]} placed by their loads, {ways["backward"]} by their drivers, '
        f'{ways["shared"]} shared')

    # Read the synthesized netlist and check it against its counts
    say(f'{design}: reading {synth_path}')
    counts = read_counts(counts_path)
    synth = only_module(read_netlist(synth_path), design, synth_path)
    synth.instances = [(master, name.lstrip('\\'), pins_of) for master, name, pins_of in synth.instances]
    unknown = sorted({master for master, _, _ in synth.instances if master not in masters})
    if unknown:
        raise CheckError(f'{synth_path}: no LEF for {", ".join(unknown[:5])}')
    synth_cells = [(name, master) for master, name, _ in synth.instances]
    synth_classes, synth_units, _ = count_cells(synth_cells, synth, pins, masters, levels, synth_path)
    macros = sum(1 for _, master in synth_cells if masters[master][0] == 'macro')
    ties = sum(1 for _, master in synth_cells if TIE.fullmatch(master))
    # Synthesis counts its HB delay cells as logic, not as buffers
    buffers = sum(1 for _, master in synth_cells if master.startswith('BUF'))
    seen = {'total': len(synth_cells), 'macros': macros, 'ties': ties, 'buffers': buffers,
            'logic_cells': len(synth_cells) - macros - ties - buffers}
    for key, value in seen.items():
        if counts[key] != value:
            raise CheckError(f'{synth_path} holds {value} {key}, {counts_path} gives {counts[key]}')

    return {'classes': classes, 'units': units, 'synth_classes': synth_classes, 'synth_units': synth_units,
            'ways': ways, 'components': components}


# Rows of one level: every unit by class, with its synthesized count
def tabulate(result):
    rows = {}

    def row(unit):
        return rows.setdefault(unit, {'instances': set(), 'synthesized': 0, 'kept': 0, 'resized': 0,
                                      'scan flops': 0, **{cell_class: 0 for cell_class in CLASSES}})

    for name, (cell_class, master) in result['synth_classes'].items():
        if cell_class in LEFT_OUT:
            continue
        unit, instance = result['synth_units'][name]
        row(unit)['synthesized'] += 1
        row(unit)['instances'].add(instance)
    totals = {cell_class: 0 for cell_class in CLASSES + LEFT_OUT}
    for name, (cell_class, master) in result['classes'].items():
        totals[cell_class] += 1
        if cell_class in LEFT_OUT:
            continue
        unit, instance = result['units'][name]
        entry = row(unit)
        entry[cell_class] += 1
        entry['instances'].add(instance)
        if SCAN_FLOP.fullmatch(master):
            entry['scan flops'] += 1
        before = result['synth_classes'].get(name)
        if before and result['synth_units'][name][0] == unit:
            entry['kept'] += 1
            if flop_twin(before[1]) != master:
                entry['resized'] += 1
    return rows, totals


def print_level(design, copies, rows, totals):
    say(f'{design}, {copies} in the block')
    header = (f'{"unit":28} {"copies":>6} {"synth":>7} {"placed":>7} {"growth":>7} {"logic":>7} {"kept":>7} '
              f'{"resized":>7} {"scan ff":>7} {"clock":>6} {"hold":>6} {"setup":>6} {"design":>6} {"tie":>5} {"scan":>5}')
    say(header)
    ordered = sorted(rows.items(), key=lambda item: -sum(item[1][c] for c in CLASSES))
    sums = {key: 0 for key in ('synthesized', 'placed', 'kept', 'resized', 'scan flops') + CLASSES}
    for unit, entry in ordered:
        placed = sum(entry[c] for c in CLASSES)
        count = len(entry['instances']) if not unit.startswith('(') else 1
        say(f'{unit:28} {count:>6} {entry["synthesized"]:>7} {placed:>7} {placed - entry["synthesized"]:>+7} '
            f'{entry["logic"]:>7} {entry["kept"]:>7} {entry["resized"]:>7} {entry["scan flops"]:>7} '
            f'{entry["clock tree"]:>6} {entry["hold"]:>6} {entry["setup repair"]:>6} {entry["design repair"]:>6} '
            f'{entry["tie"]:>5} {entry["scan"]:>5}')
        sums['synthesized'] += entry['synthesized']
        sums['placed'] += placed
        for key in ('kept', 'resized', 'scan flops') + CLASSES:
            sums[key] += entry[key]
    say(f'{"total":28} {"":>6} {sums["synthesized"]:>7} {sums["placed"]:>7} '
        f'{sums["placed"] - sums["synthesized"]:>+7} {sums["logic"]:>7} {sums["kept"]:>7} {sums["resized"]:>7} '
        f'{sums["scan flops"]:>7} {sums["clock tree"]:>6} {sums["hold"]:>6} {sums["setup repair"]:>6} '
        f'{sums["design repair"]:>6} {sums["tie"]:>5} {sums["scan"]:>5}')
    say(f'{design}: left out of the logic count: {totals["physical"]} physical-only (taps, end caps, fillers, '
        f'decaps), {totals["macro"]} memories, {totals["partition"]} partitions')
    return sums


def write_csv(path, tables):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['level', 'unit', 'copies', 'synthesized', 'placed', 'kept', 'resized', 'scan flops']
                        + list(CLASSES))
        for design, rows in tables.items():
            for unit, entry in sorted(rows.items()):
                count = len(entry['instances']) if not unit.startswith('(') else 1
                writer.writerow([design, unit, count, entry['synthesized'], sum(entry[c] for c in CLASSES),
                                 entry['kept'], entry['resized'], entry['scan flops']]
                                + [entry[c] for c in CLASSES])


def main():
    parser = argparse.ArgumentParser(description='Placed cells of each level by class and unit, against synthesis')
    parser.add_argument('--level', nargs=5, action='append', required=True,
                        metavar=('NAME', 'DEF', 'NETLIST', 'SYNTH_NETLIST', 'SYNTH_COUNTS'),
                        help="a level's final DEF and netlist, and its synthesized netlist and counts")
    parser.add_argument('--lef', action='append', required=True, help='LEF of cells, memories and partitions')
    parser.add_argument('--copies', action='append', type=copies_argument, default=[],
                        help='LEVEL=N, the number of copies of a level that the block must hold')
    parser.add_argument('--csv', help='write the table to this file')
    args = parser.parse_args()

    try:
        for item in args.level:
            for path in item[1:]:
                if not os.path.isfile(path):
                    raise CheckError(f'{path} is missing')
        names = [item[0] for item in args.level]
        if len(set(names)) != len(names):
            raise CheckError('a level is given twice')
        masters = read_lefs(args.lef)
        pins = read_pins(args.lef)
        results = {}
        for item in args.level:
            results[item[0]] = measure_level(item[0], item[1:], pins, masters, set(names))

        # Copies of each level: once for the top, and once for each instance above
        parents = {name: {} for name in names}
        for design, result in results.items():
            for _, master in result['components']:
                if master in parents:
                    parents[master][design] = parents[master].get(design, 0) + 1
        tops = [name for name in names if not parents[name]]
        if len(tops) != 1:
            raise CheckError(f'expected one top among {", ".join(names)}, found {len(tops)}')

        def copies(design, seen=()):
            if design in seen:
                raise CheckError(f'{design} holds itself')
            return 1 if not parents[design] else sum(count * copies(parent, seen + (design,))
                                                     for parent, count in parents[design].items())

        counted = {name: copies(name) for name in names}
        for design, count in args.copies:
            if counted.get(design) != count:
                raise CheckError(f'{design} has {counted.get(design, 0)} copies in the block, not {count}')
        tables = {}
        sums = {}
        for design in names:
            rows, totals = tabulate(results[design])
            tables[design] = rows
            sums[design] = print_level(design, counted[design], rows, totals)
    except (CheckError, LayoutError, NetlistError, OSError) as error:
        print(f'cells: {error}')
        print('FAIL: cells not classified')
        return 1

    # Block totals, each level once for each copy
    say('block, every level once for each copy')
    say(f'{"class":16} ' + ' '.join(f'{name:>12}' for name in names) + f' {"block":>12}')
    for key in ('synthesized',) + CLASSES + ('placed',):
        values = [sums[name][key] for name in names]
        block = sum(counted[name] * sums[name][key] for name in names)
        say(f'{key:16} ' + ' '.join(f'{value:>12,}' for value in values) + f' {block:>12,}')
    if args.csv:
        write_csv(args.csv, tables)
        say(f'table written to {args.csv}')
    print('PASS: every placed cell of every level is in exactly one class')
    return 0


if __name__ == '__main__':
    sys.exit(main())
