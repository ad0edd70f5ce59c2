#!/usr/bin/env python3
# Scan shift check on damaged copies of a stitched netlist

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCAN_FLOP = re.compile(r'\b(SDF[HL]x\d+_ASAP7_75t_[RL])\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.DOTALL)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def say(message):
    print(f'[scan-shift-bad] {message}', flush=True)


def option(arguments, name):
    index = arguments.index(name)
    return arguments[index + 1]


def replaced(arguments, name, value):
    index = arguments.index(name)
    return arguments[:index + 1] + [value] + arguments[index + 2:]


def scan_flops(text):
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append({'name': match.group(2), 'start': match.start(3), 'end': match.end(3), 'pins': pins})
    return flops


def consecutive_pair(flops):
    # Find two flops where the first drives the second's SI with no cell between
    by_scan_input = {flop['pins'].get('SI'): flop for flop in flops}
    for first in flops:
        second = by_scan_input.get(first['pins'].get('QN'))
        if second is not None and second is not first:
            return first, second
    raise SystemExit('[scan-shift-bad] FAIL: no two scan flops follow each other directly')


def rewire(text, flop, pin, net):
    body = text[flop['start']:flop['end']]
    # The new connection goes in as given, since escaped net names hold backslashes,
    # and an escaped name ends at a space
    if net.startswith('\\') and not net.endswith(' '):
        net += ' '
    body, count = re.subn(r'\.' + pin + r'\([^()]*\)', lambda match: f'.{pin}({net})', body)
    if count != 1:
        raise SystemExit(f'[scan-shift-bad] FAIL: {flop["name"]} has no single pin {pin}')
    return body


def edit(text, changes):
    # Apply body replacements from the end so that offsets stay valid
    for flop, body in sorted(changes, key=lambda change: change[0]['start'], reverse=True):
        text = text[:flop['start']] + body + text[flop['end']:]
    return text


def main():
    arguments = sys.argv[1:]
    if arguments and arguments[0] == '--':
        arguments = arguments[1:]
    netlist = option(arguments, '--netlist')
    work = os.path.join(option(arguments, '--work'), 'bad')
    os.makedirs(work, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()
    flops = scan_flops(text)
    first, second = consecutive_pair(flops)
    say(f'{len(flops)} scan flops in {netlist}; {first["name"]} feeds {second["name"]}')

    # Damage one copy each: cut a chain, swap two flops on it, take one flop out of shift
    cases = [
        ('broken', 'opens the SI pin of ' + second['name'],
         [(second, rewire(text, second, 'SI', ''))], 'stops at'),
        ('swapped', 'swaps the SI nets of ' + first['name'] + ' and ' + second['name'],
         [(first, rewire(text, first, 'SI', second['pins']['SI'])),
          (second, rewire(text, second, 'SI', first['pins']['SI']))], 'on no chain'),
        ('capture', 'ties SE of ' + second['name'] + ' low',
         [(second, rewire(text, second, 'SE', "1'b0"))], ('FAIL chain', 'shifts under no port')),
    ]
    # Where a chain set has an enable of its own, hang one of its flops on scan_en
    if '--chains' in arguments and 'scan_dma_en' in ' '.join(arguments):
        stage = next((flop for flop in flops if 'u_dma_' in flop['name']), None)
        if stage is None:
            raise SystemExit('[scan-shift-bad] FAIL: no flop of the DMA stages in the netlist')
        cases.append(('enable', 'hangs SE of ' + stage['name'] + ' on scan_en',
                      [(stage, rewire(text, stage, 'SE', 'scan_en'))], 'shifts under'))
    passed = 0
    failed = 0
    for name, damage, changes, expected in cases:
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(netlist))
        with open(copy, 'w') as handle:
            handle.write(edit(text, changes))
        say(f'{name}: the copy {damage}')
        command = [sys.executable, os.path.join(ROOT, 'checks', 'scan_shift.py')]
        command += replaced(replaced(arguments, '--netlist', copy), '--work', folder)
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        expected = (expected,) if isinstance(expected, str) else expected
        reasons = [line for line in lines if 'FAIL' in line and any(text in line for text in expected)]
        if result.returncode != 0 and reasons:
            passed += 1
            say(f'PASS {name}: the check failed: {reasons[0].strip()}')
        else:
            failed += 1
            for line in lines[-8:] + result.stderr.splitlines()[-5:]:
                print(f'    {line}')
            say(f'FAIL {name}: the check exited with {result.returncode} and no "{" or ".join(expected)}" failure')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
