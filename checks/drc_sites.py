#!/usr/bin/env python3
"""Re-check the sites of sign-off's DRC markers on a GDS, with their context.

A whole sign-off run of the top takes hours, most of them in its DRC. When a
run has failed DRC rules and the layout has been changed to fix them, this
check shows on the new GDS whether the places of the run's markers still
break their rules, before the next whole run judges the whole layout again.
For every marker of the given rules, the layout around it (the marker's box
and CONTEXT um on every side) is cut from the GDS with all its levels, cell
contents included, and the pieces are laid out side by side in one GDS. The
flow's own KLayout deck for the kit then runs on that GDS, and a marker of
the same rule that touches a site's core (the marker's box and CORE um) means
that the layout still breaks the rule there. When every rule is a metal or
via rule, only the layers that the rules name are cut, which is all that such
a rule reads. Markers near the edges of a
piece come from the cut and are not counted. It judges only those places,
not the rest of the layout.

Black boxes (the kit's fakeram macros) have no layout in the GDS, so their
LEF shapes are not drawn here.

Usage:
  drc_sites.py --gds TOP.gds --violations violations.txt --rule RULE ...
               --deck-source asap7.lydrc --work DIR [--context 1.0] [--core 0.2]
  drc_sites.py ... --report report.json   (the failing rule/NAME items of its drc check)

Exit 0 when no site breaks its rule, 1 when one does, 2 when the check cannot run.
"""
import argparse
import html
import json
import os
import re
import subprocess
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None


class CannotRun(Exception):
    pass


def read_rules_from_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CannotRun(f'cannot read {path}: {error}')
    checks = report.get('checks')
    if not isinstance(checks, dict) or 'drc' not in checks:
        raise CannotRun(f'{path} has no drc check')
    drc = checks['drc']
    if drc.get('status') not in ('pass', 'fail', 'open'):
        raise CannotRun(f'the drc check of {path} did not run to an end: {drc.get("status")}')
    rules = []
    for item in drc.get('items', []):
        name = item.get('name', '')
        if name.startswith('rule/') and item.get('status') == 'fail':
            rules.append(name[len('rule/'):])
    return rules


def read_sites(path, rules):
    sites = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise CannotRun(f'{path}:{number}: unread line: {line}')
        try:
            box = tuple(float(value) for value in words[1:])
        except ValueError:
            raise CannotRun(f'{path}:{number}: unread line: {line}')
        if words[0] in rules:
            sites.append((words[0], box))
    return sites


def clusters(sites, context, largest):
    """Sites near each other share one piece of layout."""
    pieces = []
    for rule, (x0, y0, x1, y1) in sorted(sites, key=lambda site: (site[1][0], site[1][1])):
        wanted = (x0 - context, y0 - context, x1 + context, y1 + context)
        for piece in pieces:
            box = piece['box']
            joined = (min(box[0], wanted[0]), min(box[1], wanted[1]), max(box[2], wanted[2]), max(box[3], wanted[3]))
            touches = wanted[0] <= box[2] and wanted[2] >= box[0] and wanted[1] <= box[3] and wanted[3] >= box[1]
            if touches and joined[2] - joined[0] <= largest and joined[3] - joined[1] <= largest:
                piece['box'] = joined
                piece['sites'].append((rule, (x0, y0, x1, y1)))
                break
        else:
            pieces.append({'box': wanted, 'sites': [(rule, (x0, y0, x1, y1))]})
    return pieces


def write_deck(source, target):
    try:
        text = open(source).read()
    except OSError as error:
        raise CannotRun(f'cannot read the deck {source}: {error}')
    match = re.search(r'<text>(.*)</text>', text, re.S)
    body = html.unescape(match.group(1)) if match else text
    if 'source($in_gds)' not in body.replace(' ', '') and '$in_gds' not in body:
        raise CannotRun(f'the deck {source} does not read $in_gds')
    with open(target, 'w') as handle:
        handle.write(body)


# GDS layers of the kit by the names that its rules start with
LAYERS = {'NWELL': (1, 0), 'FIN': (2, 0), 'GATE': (7, 0), 'GCUT': (10, 0), 'ACTIVE': (11, 0),
          'NSELECT': (12, 0), 'PSELECT': (13, 0), 'LIG': (16, 0), 'LISD': (17, 0), 'V0': (18, 0),
          'M1': (19, 0), 'M2': (20, 0), 'V1': (21, 0), 'V2': (25, 0), 'M3': (30, 0), 'V3': (35, 0),
          'M4': (40, 0), 'V4': (45, 0), 'M5': (50, 0), 'V5': (55, 0), 'M6': (60, 0), 'V6': (65, 0),
          'M7': (70, 0), 'V7': (75, 0), 'M8': (80, 0), 'V8': (85, 0), 'M9': (90, 0)}


def rule_layers(rules):
    """Layers that the rules name, when every rule is a metal or via rule
    (such as M6.W.2 or V4.M5.AUX.2); None, for all layers, otherwise."""
    wanted = set()
    for rule in rules:
        names = [word for word in rule.split('.') if re.fullmatch(r'[MV]\d', word)]
        if not names or not rule.split('.')[0] in names:
            return None
        wanted.update(LAYERS[name] for name in names)
    return wanted


def cut_pieces(gds, pieces, target, wanted=None):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    out = kdb.Layout()
    out.dbu = dbu
    cell = out.create_cell('sites')
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    if wanted is not None:
        layers = [(index, info) for index, info in layers if (info.layer, info.datatype) in wanted]
    targets = {index: out.layer(info) for index, info in layers}
    pitch = max(max(p['box'][2] - p['box'][0], p['box'][3] - p['box'][1]) for p in pieces) + 10.0
    columns = max(1, int(len(pieces) ** 0.5 + 0.999))
    for number, piece in enumerate(pieces):
        x0, y0, x1, y1 = piece['box']
        column, row = number % columns, number // columns
        piece['shift'] = (column * pitch - x0, row * pitch - y0)
        box = kdb.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))
        move = kdb.Trans(int(round(piece['shift'][0] / dbu)), int(round(piece['shift'][1] / dbu)))
        shapes = 0
        for index, _info in layers:
            region = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
            if not region.is_empty():
                shapes += region.count()
                cell.shapes(targets[index]).insert(region.transformed(move))
        piece['shapes'] = shapes
    out.write(target)


def read_markers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f'the deck wrote no report {path}: {error}')
    markers = []
    for item in re.findall(r'<item>(.*?)</item>', text, re.S):
        category = re.search(r'<category>([^<]*)</category>', item)
        value = re.search(r'<value>([^<]*)</value>', item)
        if not category or not value:
            raise CannotRun(f'unread marker in {path}')
        rule = category.group(1).strip().strip("'")
        points = [(float(x), float(y)) for x, y in re.findall(r'(-?[\d.]+),(-?[\d.]+)', value.group(1))]
        if not points:
            raise CannotRun(f'marker without a place in {path}: {value.group(1)[:80]}')
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--gds', required=True)
    parser.add_argument('--violations', required=True)
    parser.add_argument('--rule', action='append', default=[])
    parser.add_argument('--report')
    parser.add_argument('--deck-source', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--context', type=float, default=1.0)
    parser.add_argument('--core', type=float, default=0.2)
    parser.add_argument('--largest', type=float, default=8.0)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--threads', type=int, default=8)
    args = parser.parse_args()

    try:
        if kdb is None:
            raise CannotRun('the klayout Python module is missing')
        for path in (args.gds, args.violations, args.deck_source):
            if not os.path.exists(path):
                raise CannotRun(f'missing input {path}')
        rules = list(args.rule)
        if args.report:
            rules += read_rules_from_report(args.report)
        rules = sorted(set(rules))
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        sites = read_sites(args.violations, set(rules))
        print(f'drc-sites: rules {", ".join(rules) if rules else "none"}; {len(sites)} markers of them')
        if not rules:
            print('PASS: no DRC rule fails beyond those that stock blocks break; nothing to re-check')
            return 0
        missing = [rule for rule in rules if not any(site[0] == rule for site in sites)]
        if missing:
            raise CannotRun(f'no marker of {", ".join(missing)} in {args.violations}')
        pieces = clusters(sites, args.context, args.largest)
        gds = os.path.join(args.work, 'sites.gds')
        wanted = rule_layers(rules)
        cut_pieces(args.gds, pieces, gds, wanted)
        kept = 'every layer' if wanted is None else 'the layers that the rules name, ' + ', '.join(
            name for name, layer in LAYERS.items() if layer in wanted)
        print(f'drc-sites: {len(pieces)} pieces of layout cut around them, {sum(p["shapes"] for p in pieces)} shapes on {kept}')
        deck = os.path.join(args.work, 'deck.drc')
        write_deck(args.deck_source, deck)
        report = os.path.join(args.work, 'sites.lyrdb')
        if os.path.exists(report):
            os.remove(report)
        command = ['klayout', '-b', '-r', deck, '-rd', f'in_gds={gds}', '-rd', f'report_file={report}',
                   '-rd', f'threads={args.threads}']
        with open(os.path.join(args.work, 'deck.log'), 'w') as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CannotRun(f'the deck ran over {args.timeout} s')
            except OSError as error:
                raise CannotRun(f'cannot start klayout: {error}')
        if result.returncode != 0:
            raise CannotRun(f'the deck ended with {result.returncode}; see {args.work}/deck.log')
        markers = read_markers(report)
        broken = []
        for piece in pieces:
            dx, dy = piece['shift']
            for rule, (x0, y0, x1, y1) in piece['sites']:
                core = (x0 + dx - args.core, y0 + dy - args.core, x1 + dx + args.core, y1 + dy + args.core)
                for marker_rule, (m0, n0, m1, n1) in markers:
                    if marker_rule != rule and not marker_rule.startswith(rule + ' '):
                        continue
                    if m0 <= core[2] and m1 >= core[0] and n0 <= core[3] and n1 >= core[1]:
                        broken.append(f'{rule} at ({x0:.3f}, {y0:.3f})')
                        break
        by_rule = {}
        for rule, _box in sites:
            by_rule[rule] = by_rule.get(rule, 0) + 1
        for rule in rules:
            count = sum(1 for entry in broken if entry.startswith(rule + ' '))
            print(f'drc-sites: {rule}: {by_rule[rule]} sites, {count} break the rule on the whole GDS')
        if broken:
            print(f'FAIL: {len(broken)} sites break their rule on the whole GDS, first {broken[0]}')
            return 1
        print(f'PASS: none of the {len(sites)} sites breaks its rule on the whole GDS')
        return 0
    except CannotRun as error:
        print(f'FAIL: drc-sites cannot run: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
