#!/usr/bin/env python3
"""Timing models and constraints of the hand-off views against flat timing"""
import argparse
import math
import os
import re
import sys

UNCONSTRAINED = 1e20
CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"[views-timing] {self.level} {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_ports(path, source):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    ports = {}
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"source {source}":
        raise CheckError(f"{path} does not begin with 'source {source}'")
    for line in lines[1:]:
        if line == "end":
            ended = True
            continue
        match = re.fullmatch(r"port (\S+) (input|output|bidirect) setup (\S+) hold (\S+)", line)
        if not match or ended:
            raise CheckError(f"{path}: cannot read '{line}'")
        try:
            setup, hold = float(match.group(3)), float(match.group(4))
        except ValueError:
            raise CheckError(f"{path}: cannot read '{line}'")
        if math.isnan(setup) or math.isnan(hold):
            raise CheckError(f"{path}: cannot read '{line}'")
        ports[match.group(1)] = {"direction": match.group(2), "setup": setup, "hold": hold}
    if not ended:
        raise CheckError(f"{path} has no end line")
    if not ports:
        raise CheckError(f"{path} lists no port")
    return ports


def reference_spread(path):
    """Largest gap between late and early arrival at the constraints' reference pins."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    spreads = []
    with open(path) as handle:
        for line in handle:
            if "-reference_pin" in line or "at_mean_arrival" in line or line.startswith("source "):
                raise CheckError(f"{path} still holds a reference: {line.strip()}")
            match = re.match(r"# reference \S+ early (\S+) late (\S+)$", line.strip())
            if match:
                spreads.append(float(match.group(2)) - float(match.group(1)))
    if not spreads:
        raise CheckError(f"{path} notes no reference arrival")
    return max(spreads)


def exception_ports(path):
    """Ports that a set_max_delay of the constraints starts from, which a timing model cannot carry."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-from" in line:
            start = line.split("-from", 1)[1].split(" -to ")[0]
            ports.update(re.findall(r"get_ports \{([^}]+)\}", start))
    return ports


def enable_notes(path, enables):
    """Worst setup slack of each shift enable to registers, from the note at the head of the constraints."""
    with open(path) as handle:
        text = handle.read()
    slacks = {}
    for enable in enables:
        match = re.search(rf"^# {re.escape(enable)} to registers: setup slack (\S+) ps,", text, re.M)
        if not match:
            raise CheckError(f"{path} notes no setup path from {enable} to registers")
        try:
            slacks[enable] = float(match.group(1))
        except ValueError:
            raise CheckError(f"{path}: cannot read the note of {enable}")
    return slacks


def bounds_ports(path):
    """Ports whose bound at the block's pin the file gives."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r'^set_max_delay \S+ .*-filter "lib_pin_name == (\S+)"\]$', text, re.M))


def constrained(value):
    return abs(value) < UNCONSTRAINED


def differences(first, second, direction, check):
    """(difference, port) of every port that both time, and the ports that only one times."""
    found = []
    odd = []
    for port, values in second.items():
        if values["direction"] != direction:
            continue
        one, other = first[port][check], values[check]
        if constrained(one) and constrained(other):
            found.append((one - other, port))
        elif constrained(one) != constrained(other):
            odd.append(port)
    return found, odd


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_texts(found):
    """Model minus flat for each port group, a bus or a single port."""
    groups = {}
    for value, port in found:
        groups.setdefault(port_group(port), []).append((value, port))
    return [f"{name} {spread_text(items)}" for name, items in sorted(groups.items())]


def spread_text(found):
    if not found:
        return "no timed port"
    low, high = min(found), max(found)
    return f"{low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]}) over {len(found)} ports"


def flat_summary(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    figures = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(setup|hold) wns_ps (\S+) tns_ps (\S+) failing (\d+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            ended = ended or line.strip() == "end"
    if not ended or set(figures) != set(CHECKS):
        raise CheckError(f"{path} is incomplete")
    return figures


def mode_file(args, name):
    """A file of the views, whose name holds the mode unless it is func."""
    mode = "" if args.mode == "func" else f"{args.mode}_"
    return os.path.join(args.sdc_dir, f"{args.level}_{mode}{name}")


def judge_corner(report, args, corner):
    folder = args.reports
    layout = read_ports(os.path.join(folder, f"{corner}_layout.txt"), "layout")
    flat = read_ports(os.path.join(folder, f"{corner}_flat.txt"), "flat")
    reference = read_ports(os.path.join(folder, f"{corner}_reference.txt"), "reference")
    model = read_ports(os.path.join(folder, f"{corner}_model.txt"), "model")
    constraints = os.path.join(args.sdc_dir, f"{args.level}_{args.mode}_{corner}.sdc")
    spread = reference_spread(constraints)

    # Each shift enable's note must be there for the integrator
    if args.enable:
        for enable, slack in sorted(enable_notes(constraints, args.enable).items()):
            report.item(slack >= 0, f"{corner} {enable} note", f"setup slack {slack:.1f} ps to registers")

    # Ports under a max-delay exception are compared with the model only where
    # the model was timed with the file of their bounds at its pins
    excepted = exception_ports(constraints)
    bounds = mode_file(args, f"resets_{corner}.sdc")
    if args.bounds:
        bounded = bounds_ports(bounds)
        report.item(bounded == excepted, f"{corner} port bounds",
                    f"{bounds} bounds {', '.join(sorted(bounded)) or 'no port'}, the constraints' max-delay "
                    f"exceptions start from {', '.join(sorted(excepted)) or 'no port'}")
        excepted = set()
    elif excepted:
        print(f"[views-timing] {report.level} note {corner}: not compared with the model, because a timing "
              f"model cannot carry their set_max_delay exception: {', '.join(sorted(excepted))}")

    # Same ports everywhere
    names = set(layout)
    same = names == set(flat) == set(reference) == set(model)
    report.item(same, f"{corner} ports", f"{len(names)} in the layout, {len(flat)} flat, "
                f"{len(reference)} flat with reference pins, {len(model)} in the model")
    if not same:
        return

    for check in CHECKS:
        # Both delivered files on the same netlist. Inputs must agree, and an output
        # reads better with its reference pin by at most the reference's early-late gap.
        found, odd = differences(reference, flat, "input", check)
        worst = max((abs(value) for value, _ in found), default=0.0)
        report.item(not odd and worst <= args.exact, f"{corner} {check} reference constraints inputs",
                    f"flat with reference pins minus flat with plain numbers: {spread_text(found)}"
                    f"{f', timed on one side only: {odd[:3]}' if odd else ''} (tolerance {args.exact} ps)")
        found, odd = differences(reference, flat, "output", check)
        bad = [(value, port) for value, port in found if value < -args.exact or value > spread + args.exact]
        report.item(not odd and not bad, f"{corner} {check} reference constraints outputs",
                    f"flat with reference pins minus flat with plain numbers: {spread_text(found)}"
                    f"{f', timed on one side only: {odd[:3]}' if odd else ''}"
                    f" (allowed 0 to +{spread:.2f} ps, the reference's early-late gap)")

        # Resolved constraints on the netlist against the original ones on the layout.
        # Inputs must agree. An output loses the credit for the clock path that its
        # register shares with the reference, at most the reference's early-late gap.
        found, odd = differences(flat, layout, "input", check)
        worst = max((abs(value) for value, _ in found), default=0.0)
        report.item(not odd and worst <= args.exact, f"{corner} {check} constraints inputs",
                    f"flat with plain numbers minus layout with the reference pin: {spread_text(found)}"
                    f"{f', timed on one side only: {odd[:3]}' if odd else ''} (tolerance {args.exact} ps)")
        found, odd = differences(flat, layout, "output", check)
        bad = [(value, port) for value, port in found if value > args.exact or value < -spread - args.exact]
        report.item(not odd and not bad, f"{corner} {check} constraints outputs",
                    f"flat with plain numbers minus layout with the reference pin: {spread_text(found)}"
                    f"{f', timed on one side only: {odd[:3]}' if odd else ''}"
                    f" (allowed 0 to -{spread:.2f} ps, the reference's early-late gap)")

        # Model in a wrapper against the flat netlist, both with the same numbers
        for direction, low, high in (("input", -args.tolerance, args.tolerance),
                                     ("output", -args.tolerance, args.tolerance)):
            found, odd = differences(model, flat, direction, check)
            found = [(value, port) for value, port in found if port not in excepted]
            bad = [(value, port) for value, port in found if value < low or value > high]
            report.item(not odd and not bad and found, f"{corner} {check} model {direction}s",
                        f"model minus flat: {spread_text(found)}"
                        f"{f', timed on one side only: {odd[:3]}' if odd else ''}"
                        f" (allowed {low:+.1f} to {high:+.1f} ps)")
            for text in group_texts(found):
                print(f"[views-timing] {report.level} group {corner} {check} {direction} model minus flat: {text}")

        # Port budgets met under each delivered constraint file and the level's own.
        # The plain numbers take an output's budget from the reference's early
        # arrival without the credit for the shared clock path, so they read up
        # to that gap worse, and a port that goes below 0 there fails too.
        for source, ports in (("layout", layout), ("reference", reference), ("model", model), ("flat", flat)):
            timed = [(values[check], port) for port, values in ports.items() if constrained(values[check])]
            worst = min(timed) if timed else None
            below = sorted((value, port) for value, port in timed if value < 0)
            detail = f"worst port slack {worst[0]:.2f} ps at {worst[1]}" if worst else "no timed port"
            if below:
                detail += f"; {len(below)} ports below 0 ({', '.join(port for _, port in below[:3])})"
                if source in ("model", "flat"):
                    detail += f", the plain numbers lose up to {spread:.2f} ps of clock credit at outputs"
            report.item(worst is not None and not below, f"{corner} {check} budgets {source}", detail)

    # The project's own flat timing of the same layout, for reference
    if args.flat_reports:
        mode_folder = [] if args.mode == "func" else [args.mode]
        figures = flat_summary(os.path.join(args.flat_reports, corner, *mode_folder, "timing.txt"))
        timed = [(values["setup"], port) for port, values in flat.items() if constrained(values["setup"])]
        print(f"[views-timing] {report.level} note {corner}: the project's flat timing reads setup WNS "
              f"{figures['setup']:.2f} ps and hold WNS {figures['hold']:.2f} ps over every endpoint, with port "
              f"budgets from the mean arrival over the partitions' registers too; the ports here read "
              f"{min(timed)[0]:.2f} ps of setup at worst")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func", help="mode of the constraints and the model")
    parser.add_argument("--reports", required=True, help="folder of CORNER_{layout,flat,model}.txt")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the resolved constraints")
    parser.add_argument("--flat-reports", help="the project's flat timing reports, one folder a corner")
    parser.add_argument("--bounds", action="store_true",
                        help="the model was timed with LEVEL_[MODE_]resets_CORNER.sdc, the ports' bounds at its pins")
    parser.add_argument("--enable", action="append", default=[],
                        help="a shift enable whose worst setup path the constraints must note")
    parser.add_argument("--exact", type=float, default=0.05, help="ps between equal timings")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between the model and the netlist")
    args = parser.parse_args()

    report = Report(args.level if args.mode == "func" else f"{args.level} {args.mode}")
    try:
        for corner in args.corner:
            judge_corner(report, args, corner)
    except CheckError as error:
        report.item(False, "inputs", str(error))
    print(f"views-timing: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
