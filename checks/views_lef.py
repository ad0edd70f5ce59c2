#!/usr/bin/env python3
"""Hand-off abstract against the floorplan and the routed DEF"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

GRID = 0.001
SUPPLIES = ("VDD", "VSS")
IMPLANTS = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"[views-lef] {self.level} {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def near(first, second):
    return abs(first - second) <= GRID / 2


def read_lef(path, level):
    macro = {"pins": {}, "obs": {}}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if words[1] != level:
                    raise CheckError(f"{path}:{number}: macro {words[1]}, not {level}")
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
                section = "PIN"
            elif words[0] == "OBS":
                section = "OBS"
            elif words[0] == "USE" and section == "PIN":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    rect = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                if section == "PIN":
                    macro["pins"][pin]["shapes"].append((layer, rect))
                elif section == "OBS":
                    macro["obs"].setdefault(layer, []).append(rect)
                else:
                    raise CheckError(f"{path}:{number}: a rectangle outside a pin or the obstructions")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "OBS":
                section = None
            elif words[0] == "END" and len(words) > 1 and words[1] == level:
                inside = False
    if "size" not in macro:
        raise CheckError(f"{path} has no macro {level} with a SIZE")
    return macro


def read_def(path):
    design = {"pins": {}, "straps": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                design["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)[:4]]
            if section is None:
                for name in ("PINS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        statement = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if not text.startswith("-"):
                continue
            name = text.split()[1].replace("\\", "")
            if section == "PINS":
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                if layer and placed:
                    design["pins"][name] = {
                        "layer": layer.group(1),
                        "box": [int(layer.group(index)) for index in range(2, 6)],
                        "at": (int(placed.group(1)), int(placed.group(2))),
                        "orient": placed.group(3),
                        "use": use.group(1) if use else "SIGNAL"}
            elif section == "SPECIALNETS" and name in SUPPLIES:
                for layer, width, x0, y0, x1, y1 in re.findall(
                        r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].setdefault((name, layer), []).append(
                        (int(width), int(x0), int(y0), int(x1), int(y1)))
    for key in ("units", "die"):
        if key not in design:
            raise CheckError(f"{path} has no {key}")
    if not design["pins"]:
        raise CheckError(f"{path} has no placed pins")
    return design


def pin_box(pin, units):
    # DEF pin shapes are relative to the placement point; every pin here is N
    if pin["orient"] != "N":
        raise CheckError(f"a DEF pin with orientation {pin['orient']}")
    x, y = pin["at"]
    x0, y0, x1, y1 = pin["box"]
    return tuple(value / units for value in (x + x0, y + y0, x + x1, y + y1))


def read_config_die(config):
    # Let make evaluate the level's settings, which derive the top's outline
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(config))))
    command = ["make", "--no-print-directory", "-s", "-f", config, "-f", "-", "die",
               f"DESIGN_CONFIG={os.path.abspath(config)}", f"PROJECT_ROOT={root}", "PLATFORM_DIR=/nonexistent"]
    result = subprocess.run(command, input="die:\n\t@echo $(DIE_AREA)\n", capture_output=True, text=True)
    numbers = result.stdout.split()
    if result.returncode != 0 or len(numbers) != 4:
        raise CheckError(f"cannot read DIE_AREA from {config}: {result.stderr.strip() or result.stdout.strip()}")
    return [float(value) for value in numbers]


def read_pin_rules(path):
    """(glob pattern, edge, layer) for every port group that the pin script places."""
    with open(path) as handle:
        text = handle.read()
    rules = []
    variables = {name: body.split() for name, body in
                 re.findall(r"set (\w+) \[port_bits \{([^}]*)\}\]", text)}
    for group, edge, layer in re.findall(r"place_row (\$\w+|\[port_bits \{[^}]*\}\]) (\w+) (\w+)", text):
        if group.startswith("$"):
            if group[1:] not in variables:
                raise CheckError(f"{path}: place_row of an unknown list {group}")
            patterns = variables[group[1:]]
        else:
            patterns = re.search(r"\{([^}]*)\}", group).group(1).split()
        rules += [(pattern, edge, layer) for pattern in patterns]
    if not rules:
        # One row along the lower edge, on the layer that the script sets
        layer = re.search(r"^set layer (\w+)", text, re.M)
        lower = re.search(r"^set y \[expr \{\[\$die yMin\]", text, re.M)
        if not layer or not lower:
            raise CheckError(f"{path}: no pin rows found")
        patterns = re.findall(r"ports_by_bit \{?([\w*]+)\}?", text) + re.findall(r"\[list (\w+)\]", text)
        rules = [(pattern, "south", layer.group(1)) for pattern in patterns]
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True, help="the level's pin placement script")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruct", action="append", required=True)
    args = parser.parse_args()

    report = Report(args.level)
    try:
        judge(report, args)
    except (CheckError, OSError) as error:
        report.item(False, "inputs", str(error))
    print(f"views-lef: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


def judge(report, args):
    macro = read_lef(args.lef, args.level)
    design = read_def(args.def_path)
    units = design["units"]
    die = read_config_die(args.config)
    rules = read_pin_rules(args.pins)
    width, height = macro["size"]

    # Outline
    def_die = [value / units for value in design["die"]]
    ok = all(near(a, b) for a, b in zip([0, 0, width, height], def_die)) \
        and all(near(a, b) for a, b in zip([0, 0, width, height], die))
    report.item(ok, "outline", f"LEF {width} x {height} um, DEF {def_die}, floorplan {die}")

    # Signal pins: the same set, each on its edge and layer, where the DEF has it
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.item(lef_signals == def_signals, "pin set",
                f"{len(lef_signals)} signal pins in the LEF, {len(def_signals)} in the DEF"
                + (f"; only in the LEF {sorted(lef_signals - def_signals)[:3]}" if lef_signals - def_signals else "")
                + (f"; only in the DEF {sorted(def_signals - lef_signals)[:3]}" if def_signals - lef_signals else ""))
    wrong = []
    edges = {}
    for name in sorted(lef_signals & def_signals):
        matching = [(edge, layer) for pattern, edge, layer in rules if fnmatch.fnmatchcase(name, pattern)]
        shapes = macro["pins"][name]["shapes"]
        if len({rule for rule in matching}) != 1:
            wrong.append(f"{name} matches {len(set(matching))} pin rows")
            continue
        edge, layer = matching[0]
        edges[edge] = edges.get(edge, 0) + 1
        if len(shapes) != 1:
            wrong.append(f"{name} has {len(shapes)} shapes")
            continue
        shape_layer, (x0, y0, x1, y1) = shapes[0]
        touching = {"south": near(y0, 0), "north": near(y1, height), "west": near(x0, 0), "east": near(x1, width)}
        expected = pin_box(design["pins"][name], units)
        if shape_layer != layer or design["pins"][name]["layer"] != layer:
            wrong.append(f"{name} on {shape_layer}, DEF {design['pins'][name]['layer']}, floorplan {layer}")
        elif not touching.get(edge):
            wrong.append(f"{name} at {x0} {y0} {x1} {y1} is off the {edge} edge")
        elif not all(near(a, b) for a, b in zip((x0, y0, x1, y1), expected)):
            wrong.append(f"{name} at {x0} {y0} {x1} {y1}, DEF {expected}")
        elif x0 < -GRID or y0 < -GRID or x1 > width + GRID or y1 > height + GRID:
            wrong.append(f"{name} leaves the outline")
    report.item(not wrong, "pin edges",
                f"{sum(edges.values())} pins on their edges and layers as placed "
                f"({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))})"
                + (f"; {len(wrong)} wrong, among them {wrong[:3]}" if wrong else ""))

    # Obstructions: the named metals over the whole outline, nothing past it
    missing = [layer for layer in args.obstruct
               if not any(near(r[0], 0) and near(r[1], 0) and near(r[2], width) and near(r[3], height)
                          for r in macro["obs"].get(layer, []))]
    extra = sorted(set(macro["obs"]) - set(args.obstruct) - set(IMPLANTS))
    outside = [layer for layer, rects in macro["obs"].items()
               if any(r[0] < -GRID or r[1] < -GRID or r[2] > width + GRID or r[3] > height + GRID for r in rects)]
    report.item(not missing and not extra and not outside, "obstructions",
                f"{' '.join(args.obstruct)} covered over the outline"
                + (f"; not covered {missing}" if missing else "")
                + (f"; other layers {extra}" if extra else "")
                + (f"; past the outline on {outside}" if outside else ""))

    # Supply pins: the DEF's straps of the connecting layer, and nothing else
    for net in SUPPLIES:
        pin = macro["pins"].get(net)
        if not pin:
            report.item(False, f"{net} pin", "missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_straps = sorted((round((x0 + x1) / 2, 3), round(x1 - x0, 3), round(y0, 3), round(y1, 3))
                            for _, (x0, y0, x1, y1) in pin["shapes"])
        def_straps = []
        for width_dbu, x0, y0, x1, y1 in design["straps"].get((net, args.supply_layer), []):
            half = width_dbu / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            box = [value / units for value in box]
            def_straps.append((round((box[0] + box[2]) / 2, 3), round(box[2] - box[0], 3),
                               round(box[1], 3), round(box[3], 3)))
        def_straps.sort()
        same = len(lef_straps) == len(def_straps) and all(
            near(a[0], b[0]) and near(a[1], b[1]) and abs(a[2] - b[2]) <= b[1] and abs(a[3] - b[3]) <= b[1]
            for a, b in zip(lef_straps, def_straps))
        inside = all(-GRID <= r[0] and -GRID <= r[1] and r[2] <= width + GRID and r[3] <= height + GRID
                     for _, r in pin["shapes"])
        report.item(layers == [args.supply_layer] and same and inside and def_straps, f"{net} pin",
                    f"{len(lef_straps)} shapes on {' '.join(layers)}, {len(def_straps)} {args.supply_layer} "
                    f"straps in the DEF" + ("" if inside else ", some past the outline"))


if __name__ == "__main__":
    sys.exit(main())
