#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == 'END' and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace('\\', '')


def read_supply_vias(path):
    """Via name and place of every via of the supply nets' special wiring."""
    vias = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('SPECIALNETS '):
                inside = True
                continue
            if stripped.startswith('END SPECIALNETS'):
                break
            if inside:
                for x, y, name in re.findall(r'\( (-?\d+) (-?\d+) \) ([A-Za-z]\S*)', stripped):
                    if name not in ('NEW',):
                        vias.append((name, int(x), int(y)))
    return vias


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': 0}
    section = None
    statement = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                design['die'] = numbers[:4]
            elif stripped.startswith('UNITS DISTANCE MICRONS'):
                design['units'] = int(stripped.split()[3])
            elif stripped.startswith('ROW '):
                design['rows'] += 1
            if section is None:
                for name in ('COMPONENTS', 'PINS', 'NETS'):
                    if stripped.startswith(name + ' '):
                        section = name
                        statement = ''
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            statement += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            text = statement.strip()
            statement = ''
            if not text.startswith('-'):
                continue
            words = text.split()
            if section == 'COMPONENTS':
                name = unescape(words[1])
                master = words[2]
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text)
                if not match:
                    raise CheckError(f'component {name} is not placed')
                design['components'][name] = (master, int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == 'PINS':
                name = unescape(words[1])
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text)
                layer = re.search(r'\+ LAYER (\w+)', text)
                if match:
                    design['pins'][name] = (int(match.group(2)), int(match.group(3)), layer.group(1) if layer else None)
            elif section == 'NETS':
                name = unescape(words[1])
                connections = re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0])
                design['nets'][name] = [(unescape(inst), pin) for inst, pin in connections]
    for key in ('die', 'units'):
        if key not in design:
            raise CheckError(f'{path}: no {key} found')
    if not design['components']:
        raise CheckError(f'{path}: no components found')
    return design


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        state = 'PASS' if ok else 'FAIL'
        print(f'[floorplan] {state} {name}: {detail}')
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def macro_box(design, sizes, name):
    master, x, y, orient = design['components'][name]
    width, height = sizes[master]
    units = design['units']
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def pin_connections(design):
    by_instance_pin = {}
    for net, connections in design['nets'].items():
        for instance, pin in connections:
            by_instance_pin[(instance, pin)] = net
    return by_instance_pin


def next_in_chain(design, net_of, net, chain_out):
    # Search through buffers and inverters for the next scan input or the chain's port
    frontier = [net]
    visited = set()
    for _ in range(48):
        found = []
        following = []
        for current in frontier:
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in design['nets'].get(current, []):
                if instance == 'PIN':
                    if pin == chain_out:
                        found.append(('PIN', pin))
                    continue
                master = design['components'].get(instance, ('',))[0]
                if pin == 'SI' or re.fullmatch(r'scan_in\[\d+\]', pin):
                    found.append((instance, pin))
                elif master.startswith(('BUF', 'HB', 'INV')) and pin == 'A':
                    output = net_of.get((instance, 'Y'))
                    if output:
                        following.append(output)
        if found:
            return found
        frontier = following
    return []


def trace_chain(design, net_of, start_net, chain_out):
    elements = []
    net = start_net
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f'chain from {start_net} loops at net {net}')
        seen.add(net)
        found = next_in_chain(design, net_of, net, chain_out)
        if len(found) != 1:
            return elements, False
        instance, pin = found[0]
        if instance == 'PIN':
            return elements, True
        if pin == 'SI':
            elements.append(instance)
            net = net_of.get((instance, 'QN'))
        else:
            # a hardened block's chain continues from its matching output
            index = re.findall(r'\d+', pin)[0]
            elements.append(f'{instance}/{pin}')
            net = net_of.get((instance, f'scan_out[{index}]'))
        if net is None:
            return elements, False


def clock_root(design, net_of, drivers, instance):
    net = net_of.get((instance, 'CLK'))
    for _ in range(64):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == 'PIN':
            return driver[1]
        master = design['components'][driver[0]][0]
        if master.startswith('ICG'):
            net = net_of.get((driver[0], 'CLK'))
        elif master.startswith(('BUF', 'CLKBUF', 'HB')):
            net = net_of.get((driver[0], 'A'))
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=['ivfs_group', 'ivfs_top'])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', action='append', default=[])
    arguments = parser.parse_args()

    report = Report()
    try:
        for path in [arguments.def_path, arguments.config] + arguments.lef:
            if not os.path.exists(path):
                raise CheckError(f'missing input {path}')
        print(f'[floorplan] reading {arguments.def_path}')
        design = read_def(arguments.def_path)
        settings = read_config(arguments.config)
        platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
        lefs = sorted(glob.glob(os.path.join(platform, '*.lef'))) + arguments.lef
        sizes = read_lef_sizes(lefs)
        units = design['units']
        die = [value / units for value in design['die']]
        width = die[2] - die[0]
        height = die[3] - die[1]
        components = design['components']
        missing = {master for master, *_ in components.values() if master not in sizes}
        if missing:
            raise CheckError(f'no LEF size for {sorted(missing)[:5]}')
        macros = [name for name, (master, *_rest) in components.items() if master.startswith(('fakeram', 'ivfs_group'))]
        net_of = pin_connections(design)

        # routing layers
        expected_layer = 'M5' if arguments.level == 'ivfs_group' else 'M7'
        layer = settings.get('MAX_ROUTING_LAYER')
        report.item(layer == expected_layer, 'routing_layers', f'MAX_ROUTING_LAYER {layer}, target {expected_layer}')

        if arguments.level == 'ivfs_group':
            # utilization and aspect
            cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values())
            utilization = 100.0 * cell_area / (width * height)
            report.item(58.0 <= utilization <= 68.0, 'utilization', f'{utilization:.1f}% of the die, target 63% (58 to 68 accepted at placement)')
            aspect = max(width, height) / min(width, height)
            report.item(1.0 <= aspect <= 1.3, 'aspect', f'{width:.2f} x {height:.2f} um, aspect {aspect:.3f}, target 1.0 to 1.3')

            # pins on the band-facing edge
            signal_pins = {name: value for name, value in design['pins'].items() if name not in ('VDD', 'VSS')}
            off_edge = [name for name, (x, y, layer_name) in signal_pins.items() if y / units > 1.0]
            report.item(bool(signal_pins) and not off_edge, 'pin_side', f'{len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins on the south edge' + (f', first off edge: {off_edge[0]}' if off_edge else ''))

            # table macros face their lane channel
            lanes = defaultdict(list)
            for name in macros:
                match = re.match(r'g_lane\[(\d+)\]\.', name)
                if match:
                    lanes[int(match.group(1))].append(name)
            wrong = []
            narrow = []
            for lane, names in sorted(lanes.items()):
                boxes = {name: macro_box(design, sizes, name) for name in names}
                centre = sum((box[0] + box[2]) / 2 for box in boxes.values()) / len(boxes)
                west = [name for name in names if (boxes[name][0] + boxes[name][2]) / 2 < centre]
                east = [name for name in names if name not in west]
                for name in west:
                    if components[name][3] not in ('FN', 'MY'):
                        wrong.append(name)
                for name in east:
                    if components[name][3] not in ('N', 'R0'):
                        wrong.append(name)
                if west and east:
                    channel = min(boxes[name][0] for name in east) - max(boxes[name][2] for name in west)
                    if channel < 18.0:
                        narrow.append(f'lane {lane} {channel:.1f} um')
            report.item(len(lanes) >= 2 and not wrong, 'macro_orientation', f'{sum(len(v) for v in lanes.values())} table macros in {len(lanes)} lanes, pins toward the lane channel' + (f', wrong: {wrong[:3]}' if wrong else ''))
            report.item(len(lanes) >= 2 and not narrow, 'lane_channels', 'every lane channel at least 18 um' + (f', narrow: {narrow}' if narrow else ''))
            chains = [(f'scan_in[{index}]', f'scan_out[{index}]', 'clk') for index in range(8)]
        else:
            groups = {name: components[name] for name in components if re.fullmatch(r'u_group[0-3]', name)}
            report.item(len(groups) == 4, 'partitions', f'{len(groups)} partitions placed')
            if len(groups) == 4:
                boxes = {name: macro_box(design, sizes, name) for name in groups}
                orient_ok = all(groups[name][3] in ('N', 'R0') for name in ('u_group0', 'u_group1')) and all(groups[name][3] in ('FS', 'MX') for name in ('u_group2', 'u_group3'))
                report.item(orient_ok, 'partition_orientation', ', '.join(f'{name} {groups[name][3]}' for name in sorted(groups)) + ', target north N (R0), south FS (MX)')
                north_channel = boxes['u_group1'][0] - boxes['u_group0'][2]
                south_channel = boxes['u_group2'][0] - boxes['u_group3'][2]
                report.item(0 <= north_channel <= 12.0 and 0 <= south_channel <= 12.0, 'channels', f'north {north_channel:.2f} um, south {south_channel:.2f} um, target at most 12')
                place_ok = boxes['u_group0'][1] > boxes['u_group3'][3] and boxes['u_group0'][0] < boxes['u_group1'][0] and boxes['u_group3'][0] < boxes['u_group2'][0]
                report.item(place_ok, 'partition_ring', 'u_group0 north-west, u_group1 north-east, u_group2 south-east, u_group3 south-west')
                # zones facing each partition's pins hold no macro
                band_low = boxes['u_group3'][3]
                band_high = boxes['u_group0'][1]
                zone_width = float(settings.get('ZONE_WIDTH', '70'))
                intruders = []
                for name in groups:
                    centre = (boxes[name][0] + boxes[name][2]) / 2
                    zone = (centre - zone_width / 2, band_low, centre + zone_width / 2, band_high)
                    for macro in macros:
                        if macro in groups:
                            continue
                        box = macro_box(design, sizes, macro)
                        if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                            intruders.append(f'{macro} in the zone of {name}')
                # the mesh's stacks onto the partitions' M5 supply stripes are
                # whole: a stack that a cut of the abstract's stripes runs
                # through comes out with fewer cuts and another via name. Only
                # where a strap overhangs the stripes' ends, within 4 um of a
                # partition's north or south edge, is a smaller stack expected.
                stacks = {name: [] for name in groups}
                for via, x, y in read_supply_vias(arguments.def_path):
                    if not via.upper().startswith('VIA56'):
                        continue
                    for name, box in boxes.items():
                        if box[0] <= x / units <= box[2] and box[1] <= y / units <= box[3]:
                            stacks[name].append((via, y / units))
                kinds = defaultdict(int)
                for found in stacks.values():
                    for via, _y in found:
                        kinds[via] += 1
                whole_kind = max(kinds, key=kinds.get) if kinds else None
                inner = []
                for name, found in stacks.items():
                    box = boxes[name]
                    for via, y in found:
                        if via != whole_kind and box[1] + 4.0 < y < box[3] - 4.0:
                            inner.append(f'{via} in {name} at y {y:.3f}')
                totals = {name: len(found) for name, found in stacks.items()}
                whole = bool(kinds) and not inner and min(totals.values()) > 0 and len(set(totals.values())) == 1
                report.item(whole, 'partition_stacks', ', '.join(f'{name} {totals[name]}' for name in sorted(totals)) + f' M5 stacks, whole ones {whole_kind}, ' + (f'{len(inner)} smaller ones away from the stripe ends, first {inner[0]}' if inner else 'smaller ones only at the stripe ends') + ', target the same count on each copy')
                report.item(not intruders, 'keep_out_zones', f'{zone_width:.0f} um zones facing the partitions\' pins' + (f', {intruders[:3]}' if intruders else ' hold no macro'))
            # ports by edge
            edges = {'north': ('rdreq_', 'rdresp_'), 'south': ('probe_', 'fill_', 'result_', 'reg_', 'clk', 'rst_n', 'scan_'), 'west': ('dma_west_',), 'east': ('dma_east_',)}
            wrong_side = []
            for name, (x, y, layer_name) in design['pins'].items():
                if name in ('VDD', 'VSS'):
                    continue
                side = None
                for edge, prefixes in edges.items():
                    if any(name.startswith(prefix) for prefix in prefixes):
                        side = edge
                position = {'north': y / units >= die[3] - 1.0, 'south': y / units <= die[1] + 1.0, 'west': x / units <= die[0] + 1.0, 'east': x / units >= die[2] - 1.0}
                if side and not position[side]:
                    wrong_side.append(f'{name} not on the {side} edge')
            report.item(not wrong_side, 'pin_sides', f'{len(design["pins"])} pins' + (f', {wrong_side[:3]}' if wrong_side else ', each on its edge'))
            # every port's first cell stands next to its pin, so that a pin
            # net is a few microns long; the clocks' first cells belong to
            # their trees
            pin_net_max = 10.0
            net_of_pin = {pin: net for net, connections in design['nets'].items()
                          for instance, pin in connections if instance == 'PIN'}
            far = []
            measured = 0
            for name, (x, y, _layer) in design['pins'].items():
                if name in ('VDD', 'VSS', 'clk', 'reg_clk') or name not in net_of_pin:
                    continue
                cells = [instance for instance, _pin in design['nets'][net_of_pin[name]] if instance != 'PIN']
                if not cells:
                    continue
                measured += 1
                length = max((abs(components[cell][1] - x) + abs(components[cell][2] - y)) / units for cell in cells)
                if length > pin_net_max:
                    far.append((length, name))
            far.sort(reverse=True)
            report.item(measured > 0 and not far, 'pin_nets', f'{measured} pin nets' + (f', {len(far)} longer than {pin_net_max:.0f} um, longest {far[0][1]} {far[0][0]:.1f} um' if far else f', each within {pin_net_max:.0f} um of its pin'))
            chains = [(f'scan_in[{index}]', f'scan_out[{index}]', 'clk') for index in range(36)] + [('scan_in[36]', 'scan_out[36]', 'reg_clk')]
            chains += [(f'scan_dma_in[{index}]', f'scan_dma_out[{index}]', 'clk') for index in range(4)]

        # scan chains
        drivers = {}
        for net, connections in design['nets'].items():
            for instance, pin in connections:
                if instance == 'PIN' and pin in design['pins'] and not pin.startswith(('scan_out', 'scan_dma_out')) and pin not in ('VDD', 'VSS'):
                    drivers[net] = ('PIN', pin)
                elif instance != 'PIN' and pin in ('QN', 'Q', 'Y', 'GCLK'):
                    drivers[net] = (instance, pin)
        scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith('SDF')}
        plain_flops = {name for name, (master, *_rest) in components.items() if master.startswith(('DFF', 'DHL', 'DLL')) and not re.search(r'(u_stage[123]|u_isolate)$', name)}
        report.item(not plain_flops, 'scan_swap', f'{len(scan_flops)} scan flops, {len(plain_flops)} flops left unswapped' + (f', first {sorted(plain_flops)[0]}' if plain_flops else ''))
        on_chain = set()
        chain_members = {}
        broken = []
        mixed = []
        for chain_in, chain_out, clock in chains:
            start = net_of.get(('PIN', chain_in))
            if start is None:
                broken.append(f'{chain_in} drives nothing')
                continue
            flops, complete = trace_chain(design, net_of, start, chain_out)
            if not complete:
                broken.append(f'{chain_in} does not reach {chain_out} after {len(flops)} flops')
            chain_members[chain_in] = [flop for flop in flops if '/' not in flop]
            for flop in flops:
                if '/' in flop:
                    continue
                on_chain.add(flop)
                root = clock_root(design, net_of, drivers, flop)
                if root != clock:
                    mixed.append(f'{flop} on {chain_in} is clocked from {root}')
            print(f'[floorplan] chain {chain_in} -> {chain_out}: {len(flops)} elements, {"complete" if complete else "broken"}')
        report.item(not broken, 'chains', f'{len(chains)} chains' + (f', {broken[:3]}' if broken else ' stitched from scan_in to scan_out'))
        off_chain = scan_flops - on_chain
        report.item(not off_chain, 'chain_coverage', f'{len(on_chain)} of {len(scan_flops)} scan flops on a chain' + (f', first off chain {sorted(off_chain)[0]}' if off_chain else ''))
        report.item(not mixed, 'chain_clocks', 'every chain on one clock' + (f', {mixed[:2]}' if mixed else ''))
        if arguments.level == 'ivfs_top':
            # the DMA stages' flops sit on their own chains alone
            strays = [f'{flop} on {name}' for name, members in chain_members.items() for flop in members
                      if name.startswith('scan_dma_in') != flop.startswith('u_dma_')]
            dma_count = sum(len(members) for name, members in chain_members.items() if name.startswith('scan_dma_in'))
            report.item(dma_count > 0 and not strays, 'dma_chains', f'{dma_count} DMA stage flops on the scan_dma chains' + (f', {strays[:3]}' if strays else ', no other flop on them and none of them elsewhere'))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f'[floorplan] FAIL input: {error}')
        report.failed += 1

    print(f'floorplan {arguments.level}: {report.passed} passed, {report.failed} failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
