#!/usr/bin/env python3
"""Split a partition abstract's supply pin stripes into pieces.

A hardened partition draws its current into its M5 supply stripes along their
whole length, through the rail stacks of every row. An abstract that gives each
stripe as one rectangle leads an IR analysis at the top to load the stripe at
its middle only. This script rewrites each vertical supply stripe as abutting
pieces, one top M8 strap pitch long, which cover the same metal, so that the
load falls along the stripe.

The top's power grid drops a via stack wherever one of its M8 straps crosses a
stripe of the same net, and a stack that a cut between two pieces runs through
comes out smaller. So each net's cuts go at one phase of the strap pitch that
stays clear of that net's straps in every copy of the partition: the copies
are given by their orientation and their lower edge in the top.

Usage:
  split_supply_pins.py --in IN.lef --out OUT.lef --pitch 5.4 --width 1.6
      --strap VDD:1.6 --strap VSS:4.3 --copy R0:398.52 --copy MX:0 [--clear 0.2]

--strap NET:Y  centre of the net's first M8 strap above the top's origin
--copy O:Y     a copy of the partition, R0 or MX, with its lower edge at Y
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def fail(message):
    sys.exit("split_supply_pins: " + message)


def block_height(lines):
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[3])
    fail("the abstract has no SIZE")


def cut_phase(strap, copies, height, pitch, half):
    """Phase of the pitch, in the partition's own y, farthest from every strap."""
    blocked = []
    for orient, low in copies:
        if orient == "R0":
            centre = (strap - low) % pitch
        else:
            centre = (low + height - strap) % pitch
        blocked.append(centre)
    # Scan the pitch in steps of 1 nm for the point farthest from all centres
    best, best_gap = None, -1.0
    steps = int(round(pitch * 1000))
    for step in range(steps):
        y = step / 1000.0
        gap = min(min(abs(y - c), pitch - abs(y - c)) for c in blocked)
        if gap > best_gap:
            best, best_gap = y, gap
    if best_gap < half:
        fail("no phase of the %.3f um pitch stays %.3f um clear of the straps at %s"
             % (pitch, half, ", ".join("%.3f" % c for c in blocked)))
    return best, best_gap


def pieces(y0, y1, phase, pitch, shortest):
    cuts = []
    k = int((y0 - phase) // pitch)
    while True:
        y = phase + k * pitch
        if y >= y1:
            break
        if y - y0 >= shortest and y1 - y >= shortest:
            cuts.append(y)
        k += 1
    edges = [y0] + cuts + [y1]
    return list(zip(edges[:-1], edges[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="src", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--clear", type=float, default=0.2,
                        help="room kept beyond each strap's edge, um")
    parser.add_argument("--strap", action="append", default=[])
    parser.add_argument("--copy", action="append", default=[])
    args = parser.parse_args()

    if args.pitch <= 0 or args.width <= 0 or args.width >= args.pitch:
        fail("the strap width must lie between 0 and the pitch")
    straps = {}
    for item in args.strap:
        net, _, y = item.partition(":")
        try:
            straps[net] = float(y)
        except ValueError:
            fail("unread --strap %s" % item)
    copies = []
    for item in args.copy:
        orient, _, y = item.partition(":")
        if orient not in ("R0", "MX"):
            fail("unread --copy %s: the orientation is R0 or MX" % item)
        try:
            copies.append((orient, float(y)))
        except ValueError:
            fail("unread --copy %s" % item)
    if not straps or not copies:
        fail("give at least one --strap and one --copy")

    lines = open(args.src).read().splitlines()
    height = block_height(lines)
    half = args.width / 2.0 + args.clear
    phases = {}
    for net, y in straps.items():
        phases[net], gap = cut_phase(y, copies, height, args.pitch, half)
        print("split_supply_pins: %s cut at %.3f um + k x %.3f um, %.3f um from the nearest strap centre"
              % (net, phases[net], args.pitch, gap))

    out = []
    pin = None
    use = None
    counts = {net: 0 for net in straps}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin, use = words[1], None
        elif pin and words[:2] == ["END", pin]:
            pin, use = None, None
        elif pin and words[:1] == ["USE"] and len(words) >= 2:
            use = words[1].rstrip(";")
        if pin and use in ("POWER", "GROUND"):
            if pin not in straps:
                fail("supply pin %s has no --strap" % pin)
            m = RECT.match(line)
            if m:
                x0, y0, x1, y1 = (float(v) for v in m.groups()[1:])
                x0, x1 = min(x0, x1), max(x0, x1)
                y0, y1 = min(y0, y1), max(y0, y1)
                if y1 - y0 <= x1 - x0:
                    fail("supply pin %s has a rectangle that is not a vertical stripe: %s"
                         % (pin, line.strip()))
                for lo, hi in pieces(y0, y1, phases[pin], args.pitch, half):
                    out.append("%sRECT %.3f %.3f %.3f %.3f ;" % (m.group(1), x0, lo, x1, hi))
                counts[pin] += 1
                continue
            if words[:1] in (["RECT"], ["POLYGON"], ["VIA"]):
                fail("unread line in pin %s: %s" % (pin, line.strip()))
        out.append(line)
    for net, count in counts.items():
        if count == 0:
            fail("the abstract has no stripe of supply pin %s" % net)
    open(args.out, "w").write("\n".join(out) + "\n")
    print("split_supply_pins: %s stripes split into pieces, written to %s"
          % (", ".join("%d of %s" % (c, n) for n, c in counts.items()), args.out))


if __name__ == "__main__":
    main()
