#!/usr/bin/env python3
# Scan shift simulation of a stitched level

import argparse
import os
import re
import sys

import simulator
from gate_netlist import (Connectivity, NetlistError, model_directions, platform_models,
                          read_netlist, with_lvt_names, write_lvt_models)

SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$')
BUFFER = re.compile(r'^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$')
INVERTER = re.compile(r'^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$')
HEAD_LENGTH = 64


class CheckError(Exception):
    pass


def say(message):
    print(f'[scan-shift] {message}', flush=True)


class Chain:
    def __init__(self, bit, name):
        self.bit = bit
        self.name = name
        self.length = 0
        self.inverters = 0
        self.flops = []
        self.segments = []
        self.warnings = []

    @property
    def inversions(self):
        return self.length + self.inverters

    @property
    def polarity(self):
        return 'inverted' if self.inversions % 2 else 'true'


class Tracer:
    def __init__(self, module, connectivity, blocks, ports):
        self.module = module
        self.net = connectivity
        self.blocks = blocks
        self.scan_in, self.scan_out = ports[:2]

    def hops(self, start):
        # Follow buffers and inverters from a net to what comes next on a chain
        found = []
        seen = set()
        pending = [(start, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.net.port_nets.get(net, []):
                if bit.startswith(self.scan_out + '['):
                    found.append(('out', bit, inverted))
            for instance, master, pin in self.net.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == 'SI':
                    found.append(('flop', instance, inverted))
                elif master in self.blocks and pin.startswith(self.scan_in + '['):
                    found.append(('block', (instance, master, pin), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A':
                    following = self.net.pin_net(instance, 'Y')
                    if following is not None:
                        pending.append((following, inverted + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, bit):
        chain = Chain(bit, f'{self.scan_in}[{bit}]')
        net = self.net.find(f'{self.scan_in}[{bit}]')
        visited = set()
        while True:
            found = self.hops(net)
            if not found:
                raise CheckError(f'{self.module.name} chain {bit}: stops at net {net} after {chain.length} flops')
            if len(found) > 1:
                names = ', '.join(str(hop[1]) for hop in found[:4])
                raise CheckError(f'{self.module.name} chain {bit}: forks at net {net} after {chain.length} flops ({names})')
            kind, target, inverted = found[0]
            chain.inverters += inverted
            if kind == 'out':
                if target != f'{self.scan_out}[{bit}]':
                    raise CheckError(f'{self.module.name} chain {bit}: ends at {target}')
                extra = self.net.loads.get(self.net.find(target), [])
                if extra:
                    chain.warnings.append(f'the net of {target} also feeds {len(extra)} cell pins, first {extra[0][0]}.{extra[0][2]}')
                return chain
            if kind == 'flop':
                if target in visited:
                    raise CheckError(f'{self.module.name} chain {bit}: loops back to {target}')
                visited.add(target)
                chain.flops.append(target)
                chain.length += 1
                net = self.net.pin_net(target, 'QN')
                if net is None:
                    raise CheckError(f'{self.module.name} chain {bit}: {target} has no QN net')
                continue
            instance, master, pin = target
            index = re.fullmatch(r'.+\[(\d+)\]', pin)
            if index is None or (instance, pin) in visited:
                raise CheckError(f'{self.module.name} chain {bit}: enters {instance}.{pin} again or without a bit index')
            visited.add((instance, pin))
            inner_bit = int(index.group(1))
            inner = self.blocks[master][inner_bit]
            chain.length += inner.length
            chain.inverters += inner.inverters
            chain.segments.append(f'{instance} chain {inner_bit}')
            net = self.net.pin_net(instance, f'{self.scan_out}[{inner_bit}]')
            if net is None:
                raise CheckError(f'{self.module.name} chain {bit}: {instance}.{self.scan_out}[{inner_bit}] is open')


def enable_port(connectivity, instance):
    # Follow a flop's SE back through buffers to the port that drives it
    net = connectivity.pin_net(instance, 'SE')
    inverted = 0
    for _step in range(64):
        if net is None:
            return None, inverted
        ports = connectivity.port_nets.get(net, [])
        if ports:
            return ports[0], inverted
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inverted
        name, master, _pin = drivers[0]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return None, inverted
        inverted += 1 if INVERTER.match(master) else 0
        net = connectivity.pin_net(name, 'A')
    return None, inverted


def trace_module(module, directions, blocks, chain_sets):
    connectivity = Connectivity(module, directions)
    unknown = connectivity.unknown - set(blocks)
    if unknown:
        raise CheckError(f'{module.name}: no cell model for {sorted(unknown)[:5]}')
    chains = []
    for ports in chain_sets:
        tracer = Tracer(module, connectivity, blocks, ports)
        width = module.width(ports[0])
        if ports[0] not in module.directions or module.width(ports[1]) != width:
            raise CheckError(f'{module.name}: no scan ports {ports[0]} and {ports[1]} of one width')
        traced = [tracer.trace(bit) for bit in range(width)]

        # Check that each flop of the set shifts under the set's own enable
        for chain in traced:
            for flop in chain.flops:
                port, inverted = enable_port(connectivity, flop)
                if port != ports[2] or inverted % 2:
                    raise CheckError(f'{module.name} chain {chain.name}: {flop} shifts under {port or "no port"}'
                                     f'{" inverted" if inverted % 2 else ""}, not {ports[2]}')
        chains += traced

    # Check that every scan flop of the module sits on exactly one chain
    scan_flops = {name for master, name, _pins in module.instances if SCAN_FLOP.match(master)}
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in owner:
                raise CheckError(f'{module.name}: {flop} is on chains {owner[flop]} and {chain.name}')
            owner[flop] = chain.name
    off_chain = sorted(scan_flops - set(owner))
    if off_chain:
        raise CheckError(f'{module.name}: {len(off_chain)} of {len(scan_flops)} scan flops are on no chain, first {off_chain[0]}')
    return chains, len(scan_flops)


def chain_pattern(bit, cycles):
    # Alternate for a while, then a marker and the chain's number, then alternate again
    marker = [1, 1, 1, 0] + [(bit >> index) & 1 for index in range(7, -1, -1)] + [0, 0, 1, 0]
    head = [cycle % 2 for cycle in range(16)] + marker
    return [head[cycle] if cycle < len(head) else cycle % 2 for cycle in range(cycles)]


def write_hookup(path, module, clocks, resets, chain_sets, width):
    # Each set's chains take their slice of one wide bus, and every set's enable
    # follows the harness's scan_en
    slices = {}
    offset = 0
    for scan_in, scan_out, enable in chain_sets:
        bits = module.width(scan_in)
        slices[scan_in] = f'scan_in[{offset + bits - 1}:{offset}]'
        slices[scan_out] = f'scan_out[{offset + bits - 1}:{offset}]'
        slices[enable] = 'scan_en'
        offset += bits
    connections = []
    for port in module.ports:
        if port in clocks:
            value = 'clk'
        elif port in resets:
            value = "1'b1"
        elif port in slices:
            value = slices[port]
        elif module.directions.get(port) == 'input':
            value = "'0"
        else:
            value = ''
        connections.append(f'    .{port} ({value})')
    with open(path, 'w') as handle:
        handle.write(f'// Scan shift hookup of {module.name}\n\n')
        handle.write('module scan_shift_dut (\n')
        handle.write('  input  logic clk,\n')
        handle.write('  input  logic scan_en,\n')
        handle.write(f'  input  logic [{width - 1}:0] scan_in,\n')
        handle.write(f'  output logic [{width - 1}:0] scan_out\n')
        handle.write(');\n\n')
        handle.write(f'  {module.name} u_dut (\n')
        handle.write(',\n'.join(connections))
        handle.write('\n  );\n\nendmodule\n')


def write_setup(path, width, cycles, pattern_path):
    with open(path, 'w') as handle:
        handle.write('// Scan shift settings\n\n')
        handle.write('package scan_shift_setup;\n')
        handle.write(f'  localparam int CHAINS = {width};\n')
        handle.write(f'  localparam int CYCLES = {cycles};\n')
        handle.write(f'  localparam string PATTERN_FILE = "{pattern_path}";\n')
        handle.write('endpackage\n')


def read_outputs(log_path, width, cycles):
    outputs = {}
    finished = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == 'scan_out':
                if len(words[2]) != width:
                    raise CheckError(f'unreadable line in {log_path}: {line.strip()}')
                outputs[int(words[1])] = words[2].lower()
            elif words == ['scan_shift', 'done']:
                finished = True
    if not finished or len(outputs) != cycles:
        raise CheckError(f'the harness did not finish: {len(outputs)} of {cycles} cycles in {log_path}')
    return outputs


def best_alignment(stream, pattern, length):
    # Find the delay and polarity that explain most of the stream, for the report
    best = (0, length, 0)
    for delay in range(max(1, length - 16), length + 17):
        for inverted in (0, 1):
            hits = sum(1 for cycle in range(delay, len(stream))
                       if stream[cycle] == str(pattern[cycle - delay] ^ inverted))
            if hits > best[0]:
                best = (hits, delay, inverted)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', action='append', default=[], help='netlist of a partition under the level')
    parser.add_argument('--macro', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--reset', action='append', default=[])
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulate', required=True, help='command, with {top} and {files}')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--chains', action='append', default=[],
                        help='a chain set as SCAN_IN:SCAN_OUT:ENABLE, by default scan_in:scan_out:scan_en')
    arguments = parser.parse_args()

    ports = ('scan_in', 'scan_out', 'scan_en')
    chain_sets = [tuple(item.split(':')) for item in arguments.chains] or [ports]
    if any(len(chain_set) != 3 for chain_set in chain_sets):
        print(f'[scan-shift] FAIL unread chain set in {arguments.chains}')
        print('scan-shift: FAIL')
        return 1
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tb', 'scan', 'scan_shift_tb.sv')
    failures = []
    chains = []
    try:
        # Read the models and netlists
        flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
        models = platform_models(flow_home)
        for path in arguments.macro + [arguments.netlist] + arguments.block + [harness]:
            if not os.path.isfile(path):
                raise CheckError(f'missing input {path}')
        directions = with_lvt_names(model_directions(models + arguments.macro))
        arguments.work = os.path.abspath(arguments.work)
        os.makedirs(arguments.work, exist_ok=True)
        lvt_models = write_lvt_models(models[:-1], os.path.join(arguments.work, 'asap7_lvt.v'))

        blocks = {}
        block_flops = {}
        for path in arguments.block:
            say(f'reading {path}')
            for name, module in read_netlist(path).items():
                chains_of_block, count = trace_module(module, directions, {}, [ports])
                blocks[name] = chains_of_block
                directions[name] = module.directions
                block_flops[name] = count
                for chain in chains_of_block:
                    say(f'{name} chain {chain.bit}: {chain.length} flops, {chain.inverters} inverters, {chain.polarity}')
        say(f'reading {arguments.netlist}')
        modules = read_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise CheckError(f'{arguments.netlist} has no module {arguments.level}')
        module = modules[arguments.level]
        chains, own_flops = trace_module(module, directions, blocks, chain_sets)
        total = own_flops + sum(block_flops[master] for master, _name, _pins in module.instances if master in block_flops)
        say(f'{len(chains)} chains, {total} scan flops')

        # Write the hookup, settings and patterns
        width = len(chains)
        cycles = max(chain.length for chain in chains) + HEAD_LENGTH
        patterns = [chain_pattern(index, cycles) for index in range(width)]
        pattern_path = os.path.join(arguments.work, 'pattern.mem')
        with open(pattern_path, 'w') as handle:
            for cycle in range(cycles):
                handle.write(''.join(str(patterns[bit][cycle]) for bit in range(width - 1, -1, -1)) + '\n')
        hookup = os.path.join(arguments.work, 'scan_shift_dut.sv')
        setup = os.path.join(arguments.work, 'scan_shift_setup.sv')
        write_hookup(hookup, module, set(arguments.clock), set(arguments.reset), chain_sets, width)
        write_setup(setup, width, cycles, pattern_path)
        file_list = os.path.join(arguments.work, 'files.f')
        with open(file_list, 'w') as handle:
            sources = models + [lvt_models] + arguments.macro + arguments.block + [arguments.netlist, setup, hookup, harness]
            handle.write('\n'.join(os.path.abspath(path) for path in sources) + '\n')

        # Shift and compare
        log_path = os.path.join(os.path.abspath(arguments.work), 'simulation.log')
        simulator.run(arguments.simulate, 'scan_shift_tb', os.path.abspath(file_list), log_path, arguments.timeout, say)
        outputs = read_outputs(log_path, width, cycles)
        for index, chain in enumerate(chains):
            column = width - 1 - index
            stream = 'x' + ''.join(outputs[cycle][column] for cycle in range(1, cycles + 1))
            pattern = patterns[index]
            inverted = chain.inversions % 2
            unknown = [cycle for cycle in range(chain.length, cycles + 1) if stream[cycle] not in '01']
            wrong = [cycle for cycle in range(chain.length, cycles + 1)
                     if stream[cycle] in '01' and int(stream[cycle]) != pattern[cycle - chain.length] ^ inverted]
            where = f' ({", ".join(chain.segments)})' if chain.segments else ''
            for warning in chain.warnings:
                say(f'FAIL chain {chain.name}: {warning}')
            if chain.warnings:
                failures.append(f'chain {chain.name}')
                continue
            if not unknown and not wrong:
                say(f'PASS chain {chain.name}: {chain.length} flops{where}, {chain.inverters} inverters, {chain.polarity}')
                continue
            hits, delay, flipped = best_alignment(stream, pattern, chain.length)
            detail = []
            if unknown:
                detail.append(f'X or Z in {len(unknown)} cycles from cycle {unknown[0]}')
            if wrong:
                detail.append(f'{len(wrong)} wrong bits from cycle {wrong[0]}')
            detail.append(f'the output fits best a length of {delay}, {"inverted" if flipped else "true"} ({hits} of {cycles + 1 - delay} bits)')
            failures.append(f'chain {chain.name}')
            say(f'FAIL chain {chain.name}: {chain.length} flops{where}, {chain.polarity} expected; ' + '; '.join(detail))
    except (CheckError, NetlistError, simulator.SimulationError, OSError, ValueError) as error:
        say(f'FAIL {error}')
        failures.append('input')

    passed = len(chains) - len([name for name in failures if name.startswith('chain')]) if 'input' not in failures else 0
    print(f'{passed} passed, {len(failures)} failed')
    print(f'scan-shift {arguments.level}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
