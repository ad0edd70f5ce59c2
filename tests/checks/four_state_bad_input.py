#!/usr/bin/env python3
# Four-state check on a netlist copy with an unknown control output

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def say(message):
    print(f'[four-state-bad] {message}', flush=True)


def main():
    arguments = sys.argv[1:]
    output = arguments[arguments.index('--output') + 1]
    arguments = arguments[arguments.index('--') + 1:]
    netlist = arguments[arguments.index('--ports') + 1]
    work = os.path.join(arguments[arguments.index('--work') + 1], 'bad')
    os.makedirs(work, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()

    # Find the cell that drives the output
    driver = re.search(r'\.(' + '|'.join(sorted(OUTPUT_PINS)) + r')\(\s*' + re.escape(output) + r'\s*\)', text)
    if driver is None:
        say(f'FAIL: no cell drives {output} in {netlist}')
        return 1
    start = text.rindex(';', 0, driver.start()) + 1
    end = text.index(';', driver.end())
    statement = text[start:end]
    cell = statement.split()[1]

    # Leave every input of that cell on a wire that nothing drives
    damaged = re.sub(r'\.(\w+)\(([^()]*)\)',
                     lambda pin: pin.group(0) if pin.group(1) in OUTPUT_PINS else f'.{pin.group(1)}(floating_input)',
                     statement)
    header = re.search(r'\bmodule\s+\S+\s*\(.*?\);', text, re.DOTALL)
    copy_text = (text[:header.end()] + '\n  wire floating_input;' + text[header.end():start]
                 + damaged + text[end:])
    copy = os.path.join(work, os.path.basename(netlist))
    with open(copy, 'w') as handle:
        handle.write(copy_text)
    say(f'the copy leaves the inputs of {cell}, the driver of {output}, open')

    # Expect the check to fail on that output
    swapped = [copy if word == netlist else word for word in arguments]
    swapped[swapped.index('--work') + 1] = work
    command = [sys.executable, os.path.join(ROOT, 'checks', 'four_state.py')] + swapped
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    reasons = [line for line in lines if f'FAIL {output}:' in line]
    if result.returncode != 0 and reasons:
        say(f'PASS: the check failed: {reasons[0].strip()}')
        print('1 passed, 0 failed')
        return 0
    for line in lines[-8:] + result.stderr.splitlines()[-5:]:
        print(f'    {line}')
    say(f'FAIL: the check exited with {result.returncode} and passed {output}')
    print('0 passed, 1 failed')
    return 1


if __name__ == '__main__':
    sys.exit(main())
