#!/usr/bin/env python3
# Four-state reset simulation of a level

import argparse
import fnmatch
import os
import sys

import simulator
from gate_netlist import NetlistError, platform_models, read_netlist, write_lvt_models


class CheckError(Exception):
    pass


def say(message):
    print(f'[four-state] {message}', flush=True)


def parse_clock(text):
    name, period = text.split(':')
    return name, float(period)


def parse_reset(text):
    name, clock, cycles = text.split(':')
    return name, clock, int(cycles)


def write_hookup(path, module, clocks, resets, controls):
    clock_index = {name: index for index, (name, _period) in enumerate(clocks)}
    reset_index = {name: index for index, (name, _clock, _cycles) in enumerate(resets)}
    control_index = {name: index for index, name in enumerate(controls)}
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clock_index:
            value = f'clock[{clock_index[port]}]'
        elif port in reset_index:
            value = f'reset_n[{reset_index[port]}]'
        elif port in control_index:
            value = f'control[{control_index[port]}]'
        elif direction == 'input':
            # Idle inputs: every valid and request low, every ready high
            value = "'1" if port.endswith('_ready') else "'0"
        else:
            value = ''
        connections.append(f'    .{port} ({value})')
    with open(path, 'w') as handle:
        handle.write(f'// Four-state hookup of {module.name}\n\n')
        handle.write('module four_state_dut (\n')
        handle.write(f'  input  logic [{len(clocks) - 1}:0] clock,\n')
        handle.write(f'  input  logic [{len(resets) - 1}:0] reset_n,\n')
        handle.write(f'  output logic [{len(controls) - 1}:0] control\n')
        handle.write(');\n\n')
        handle.write(f'  {module.name} u_dut (\n')
        handle.write(',\n'.join(connections))
        handle.write('\n  );\n\nendmodule\n')


def write_setup(path, clocks, resets, controls, cycles):
    clock_index = {name: index for index, (name, _period) in enumerate(clocks)}
    periods = ', '.join(f'{period}' for _name, period in clocks)
    reset_clocks = ', '.join(str(clock_index[clock]) for _name, clock, _cycles in resets)
    reset_cycles = ', '.join(str(count) for _name, _clock, count in resets)
    with open(path, 'w') as handle:
        handle.write('// Four-state settings\n\n')
        handle.write('package four_state_setup;\n')
        handle.write(f'  localparam int CLOCKS = {len(clocks)};\n')
        handle.write(f"  localparam real CLOCK_PERIOD [CLOCKS] = '{{{periods}}};\n")
        handle.write(f'  localparam int RESETS = {len(resets)};\n')
        handle.write(f"  localparam int RESET_CLOCK [RESETS] = '{{{reset_clocks}}};\n")
        handle.write(f"  localparam int RESET_CYCLES [RESETS] = '{{{reset_cycles}}};\n")
        handle.write(f'  localparam int CONTROLS = {len(controls)};\n')
        handle.write(f'  localparam int CYCLES = {cycles};\n')
        handle.write('endpackage\n')


def read_log(log_path, resets, controls):
    releases = {}
    samples = []
    finished = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == 'release':
                releases[resets[int(words[1])][0]] = int(words[2])
            elif len(words) == 3 and words[0] == 'control':
                if len(words[2]) != len(controls):
                    raise CheckError(f'unreadable line in {log_path}: {line.strip()}')
                samples.append((int(words[1]), words[2].lower()))
            elif words == ['four_state', 'done']:
                finished = True
    if not finished or len(releases) != len(resets):
        raise CheckError(f'the harness did not finish (log {log_path})')
    return releases, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--label', required=True, help='netlist or rtl, for the report')
    parser.add_argument('--ports', required=True, help='netlist that gives the ports of the level')
    parser.add_argument('--source', action='append', default=[])
    parser.add_argument('--cell-models', action='store_true', help='add the kit cell models')
    parser.add_argument('--clock', action='append', default=[], type=parse_clock, help='NAME:PERIOD_NS, the first counts cycles')
    parser.add_argument('--reset', action='append', default=[], type=parse_reset, help='NAME:CLOCK:CYCLES')
    parser.add_argument('--control', action='append', default=[], help='pattern of control outputs')
    parser.add_argument('--cycles', type=int, default=1300)
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulate', required=True, help='command, with {top} and {files}')
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()

    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tb', 'scan', 'four_state_tb.sv')
    failures = []
    controls = []
    try:
        for path in arguments.source + [arguments.ports, harness]:
            if not os.path.isfile(path):
                raise CheckError(f'missing input {path}')
        if not arguments.clock or not arguments.reset or not arguments.control:
            raise CheckError('give at least one clock, reset and control pattern')
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        # Find the ports and the control outputs
        say(f'reading the ports of {arguments.level} from {arguments.ports}')
        modules = read_netlist(arguments.ports)
        if arguments.level not in modules:
            raise CheckError(f'{arguments.ports} has no module {arguments.level}')
        module = modules[arguments.level]
        for name, *_rest in arguments.clock + arguments.reset:
            if module.directions.get(name) != 'input':
                raise CheckError(f'{arguments.level} has no input {name}')
        clock_names = {name for name, _period in arguments.clock}
        for name, clock, _cycles in arguments.reset:
            if clock not in clock_names:
                raise CheckError(f'reset {name} names an unknown clock {clock}')
        controls = [port for port in module.ports
                    if module.directions.get(port) == 'output' and module.width(port) == 1
                    and any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.control)]
        if not controls:
            raise CheckError(f'{arguments.level} has no output that matches {arguments.control}')
        say(f'control outputs: {" ".join(controls)}')

        # Write the hookup and settings, and list the sources
        hookup = os.path.join(work, 'four_state_dut.sv')
        setup = os.path.join(work, 'four_state_setup.sv')
        write_hookup(hookup, module, arguments.clock, arguments.reset, controls)
        write_setup(setup, arguments.clock, arguments.reset, controls, arguments.cycles)
        sources = []
        if arguments.cell_models:
            models = platform_models(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
            sources = models + [write_lvt_models(models[:-1], os.path.join(work, 'asap7_lvt.v'))]
        sources += arguments.source + [setup, hookup, harness]
        file_list = os.path.join(work, 'files.f')
        with open(file_list, 'w') as handle:
            handle.write('\n'.join(os.path.abspath(path) for path in sources) + '\n')

        # Simulate from X and look at the control outputs after the last release
        log_path = os.path.join(work, 'simulation.log')
        simulator.run(arguments.simulate, 'four_state_tb', file_list, log_path, arguments.timeout, say)
        releases, samples = read_log(log_path, arguments.reset, controls)
        for name, cycle in releases.items():
            say(f'{name} released in cycle {cycle}')
        last_release = max(releases.values())
        checked = [(cycle, bits) for cycle, bits in samples if cycle > last_release]
        if len(checked) < arguments.cycles:
            raise CheckError(f'only {len(checked)} of {arguments.cycles} cycles after the release were recorded')
        say(f'{len(checked)} cycles checked after cycle {last_release}')
        for index, name in enumerate(controls):
            column = len(controls) - 1 - index
            known_from = samples[0][0]
            for cycle, bits in samples:
                if bits[column] not in '01':
                    known_from = cycle + 1
            unknown = [(cycle, bits[column]) for cycle, bits in checked if bits[column] not in '01']
            values = ''.join(sorted({bits[column] for _cycle, bits in checked}))
            if unknown:
                failures.append(name)
                say(f'FAIL {name}: {unknown[0][1].upper()} in {len(unknown)} cycles after the reset, first in cycle {unknown[0][0]}')
            else:
                say(f'PASS {name}: known from cycle {known_from}, values {values} after the reset')
    except (CheckError, NetlistError, simulator.SimulationError, OSError, ValueError) as error:
        say(f'FAIL {error}')
        failures.append('input')

    passed = 0 if 'input' in failures else len(controls) - len(failures)
    print(f'{passed} passed, {len(failures)} failed')
    print(f'four-state {arguments.level} {arguments.label}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
