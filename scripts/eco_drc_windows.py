#!/usr/bin/env python3
"""ECO cells against the windows of sign-off DRC runs"""
import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as kdb

CELL = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
SIZE = {'AND2x2_ASAP7_75t_R': (0.324, 0.27), 'INVx1_ASAP7_75t_R': (0.162, 0.27), 'BUFx4f_ASAP7_75t_R': (0.432, 0.27), 'AND2x2_ASAP7_75t_L': (0.324, 0.27)}


def eco_cells(def_path, pattern):
    units = 1000.0
    cells = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            match = CELL.match(line)
            if match and re.fullmatch(pattern, match.group(1)):
                name, master = match.group(1), match.group(2)
                if master not in SIZE:
                    sys.exit(f'eco-drc-windows: no size for {master} of {name}')
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = SIZE[master]
                cells.append((name, x, y, x + width, y + height))
    return cells


# Sign-off cuts the die into a grid of windows and draws some of them. A
# window's GDS keeps whole the long wires that cross it and the cells that it
# touches, so its grid place is taken from the middle of its layers' boxes.
def windows(folder, columns, rows, die):
    pitch_x, pitch_y = die[0] / columns, die[1] / rows
    found = []
    for path in sorted(glob.glob(os.path.join(folder, 'window*.gds')),
                       key=lambda name: int(re.search(r'window(\d+)', name).group(1))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = []
        for layer in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(layer))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if not boxes:
            sys.exit(f'eco-drc-windows: {path} holds no shape')
        x = (statistics.median(box.left for box in boxes) + statistics.median(box.right for box in boxes)) / 2
        y = (statistics.median(box.bottom for box in boxes) + statistics.median(box.top for box in boxes)) / 2
        column, row = int(x // pitch_x), int(y // pitch_y)
        found.append((os.path.basename(path), column * pitch_x, row * pitch_y,
                      (column + 1) * pitch_x, (row + 1) * pitch_y))
    return found


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('DIEAREA'):
                numbers = [int(word) for word in re.findall(r'-?\d+', line)]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    sys.exit(f'eco-drc-windows: {def_path} has no DIEAREA')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--cells', default=r'u_shift_isolation_\w+')
    parser.add_argument('--grid', default='59x63', help='columns x rows of the windows')
    parser.add_argument('drc_folders', nargs='+')
    args = parser.parse_args()

    cells = eco_cells(args.def_path, args.cells)
    if not cells:
        sys.exit(f'eco-drc-windows: {args.def_path} holds no cell named {args.cells}')
    print(f'eco-drc-windows: {len(cells)} ECO cells in {args.def_path}')
    failed = False
    for folder in args.drc_folders:
        columns, rows = (int(part) for part in args.grid.split('x'))
        drawn = windows(folder, columns, rows, die_size(args.def_path))
        if not drawn:
            print(f'eco-drc-windows: {folder} holds no window')
            failed = True
            continue
        judged = 0
        for name, left, bottom, right, top in cells:
            x, y = (left + right) / 2, (bottom + top) / 2
            hits = [f'{window} ({w_left:.1f}, {w_bottom:.1f}) to ({w_right:.1f}, {w_top:.1f})'
                    for window, w_left, w_bottom, w_right, w_top in drawn
                    if w_left <= x <= w_right and w_bottom <= y <= w_top]
            judged += bool(hits)
            print(f'{folder}: {name} at ({left:.3f}, {bottom:.3f}) '
                  + (f'in {", ".join(hits)}' if hits else 'in no drawn window'))
        print(f'eco-drc-windows: {folder}: {judged} of {len(cells)} ECO cells lie in a window of the '
              f'{len(drawn)} drawn')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
