#!/usr/bin/env python3
"""Hand-off abstract of a level"""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
IMPLANTS = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP")


def fail(message):
    sys.exit("abstract: " + message)


def read_supply(path):
    straps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[0] not in ("VDD", "VSS"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            straps.setdefault(words[0], []).append((words[1], *(float(value) for value in words[2:])))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            fail(f"{path} lists no strap of {net}")
    return straps


def supply_pin(net, straps, use):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({strap[0] for strap in straps}):
        lines.append(f"      LAYER {layer} ;")
        for _, x0, y0, x1, y1 in sorted(strap for strap in straps if strap[0] == layer):
            lines.append(f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines += ["    END", f"  END {net}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--supply", required=True)
    parser.add_argument("--obstruct", action="append", required=True, help="metal layer to keep obstructed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    straps = read_supply(args.supply)

    size = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
            break
    if size is None:
        fail(f"{args.source} has no SIZE")
    width, height = size
    for net, shapes in straps.items():
        for layer, x0, y0, x1, y1 in shapes:
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                fail(f"a {net} strap on {layer} leaves the outline: {x0} {y0} {x1} {y1}")

    # Copy the abstract with new supply pins. Obstructions are clipped to the
    # outline, because the written ones reach a rail's overhang past the edge.
    result = []
    skipping = None
    section = None
    layer = None
    obstructed = set()
    for line in lines:
        words = line.split()
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if words[:1] == ["PIN"] and len(words) > 1 and words[1] in ("VDD", "VSS"):
            skipping = words[1]
            continue
        if words[:1] == ["OBS"]:
            section = "OBS"
            result.append(line)
            continue
        if section == "OBS":
            if words[:1] == ["END"]:
                section = None
                result.append(line)
                continue
            if words[:1] == ["LAYER"]:
                layer = words[1]
                if layer in args.obstruct or layer in IMPLANTS:
                    result.append(line)
                    obstructed.add(layer)
                continue
            match = RECT.match(line)
            if match and (layer in args.obstruct or layer in IMPLANTS):
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                x0, y0, x1, y1 = max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)
                if x1 > x0 and y1 > y0:
                    result.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
            elif not match:
                fail(f"cannot read the obstruction line '{line.strip()}'")
            continue
        result.append(line)

    # Put the supply pins in front of the obstructions
    try:
        at = next(index for index, line in enumerate(result) if line.split()[:1] == ["OBS"])
    except StopIteration:
        fail(f"{args.source} has no obstructions")
    pins = supply_pin("VDD", straps["VDD"], "POWER") + supply_pin("VSS", straps["VSS"], "GROUND")
    result[at:at] = pins

    missing = [name for name in args.obstruct if name not in obstructed]
    if missing:
        fail(f"the abstract obstructs none of {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    counts = {net: len(shapes) for net, shapes in straps.items()}
    print(f"abstract: {args.out}, supply straps VDD {counts['VDD']} VSS {counts['VSS']}, "
          f"obstructions on {' '.join(sorted(obstructed))}")


if __name__ == "__main__":
    main()
