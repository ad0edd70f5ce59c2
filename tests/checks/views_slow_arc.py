#!/usr/bin/env python3
"""Copy of a Liberty model whose delay arcs to one pin are slower"""
import argparse
import re
import sys

UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
DELAY_TABLES = ("cell_rise", "cell_fall")


def add_to_values(text, delta):
    """Add delta to every number inside the quoted rows of a values statement."""
    def row(match):
        numbers = [float(value) + delta for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.6g}" for value in numbers) + '"'
    return re.sub(r'"([^"]*)"', row, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add", type=float, required=True, help="ps added to every delay to the pin")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines(keepends=True)
    unit = None
    for line in lines:
        match = re.match(r'\s*time_unit\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            unit = UNITS.get(match.group(1).strip())
            break
    if unit is None:
        print(f"[views-slow-arc] FAIL: no known time_unit in {args.source}")
        return 1
    delta = args.add / unit

    # Follow the groups, and change each delay table of a timing group under the pin
    groups = []
    changed = 0
    in_values = False
    output = []
    for line in lines:
        if in_values:
            line = add_to_values(line, delta)
            in_values = ");" not in line
            output.append(line)
            continue
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            groups.append((opened.group(1), opened.group(2)))
        elif re.match(r"\s*values\s*\(", line) and len(groups) >= 3:
            names = [name for name, _ in groups]
            if (names[-1] in DELAY_TABLES and names[-2] == "timing" and names[-3] == "pin"
                    and groups[-3][1] == args.pin):
                line = add_to_values(line, delta)
                in_values = ");" not in line
                changed += 1
        output.append(line)
        for _ in range(line.count("}")):
            if groups:
                groups.pop()

    if changed == 0:
        print(f"[views-slow-arc] FAIL: no delay table of pin {args.pin} in {args.source}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"[views-slow-arc] {changed} delay tables of {args.pin} {args.add:+g} ps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
