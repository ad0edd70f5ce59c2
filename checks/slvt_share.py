#!/usr/bin/env python3
# Share of SLVT cells in the cell count

import argparse
import re
import sys

from layout_cells import LayoutError, copies_argument, copies_text, read_levels

# ASAP7 names each cell for its threshold flavour: _R, _L, _SL or _SRAM last
FLAVOUR = re.compile(r'\w+_ASAP7_75t_(R|L|SL|SRAM)')


def measure(level, masters):
    cells = 0
    slvt = 0
    for name, master in level['components']:
        kind, _ = masters[master]
        if kind != 'cell':
            continue
        match = FLAVOUR.fullmatch(master)
        if not match:
            raise LayoutError(f'{name}: cannot tell the flavour of {master}')
        cells += 1
        if match.group(1) == 'SL':
            slvt += 1
    if cells == 0:
        raise LayoutError(f'{level["path"]} holds no standard cell')
    return slvt, cells


def main():
    parser = argparse.ArgumentParser(description='Share of SLVT cells in the cell count, per level and over the block')
    parser.add_argument('--def', dest='defs', action='append', required=True, help="a level's DEF; give every level")
    parser.add_argument('--lef', action='append', required=True, help='LEF of cells, memories and partitions')
    parser.add_argument('--copies', action='append', type=copies_argument, default=[],
                        help='LEVEL=N, the number of copies of a level that the block must hold')
    parser.add_argument('--limit', type=float, default=25.0, help='largest share in percent')
    args = parser.parse_args()

    try:
        levels, masters, top = read_levels(args.defs, args.lef, dict(args.copies))
        figures = {design: measure(level, masters) for design, level in levels.items()}
    except LayoutError as error:
        print(f'slvt: {error}')
        print('FAIL: SLVT share not measured')
        return 1

    print('slvt: SLVT cells are the masters named *_ASAP7_75t_SL;')
    print('slvt: the count leaves out macros, partitions, taps, end caps and fillers')
    failures = []
    block_slvt = 0
    block_cells = 0
    for design, level in levels.items():
        slvt, cells = figures[design]
        share = 100.0 * slvt / cells
        block_slvt += level['copies'] * slvt
        block_cells += level['copies'] * cells
        print(f'slvt: {design} ({copies_text(design, level)}): {slvt} SLVT of {cells} cells, {share:.2f}%')
        if share > args.limit:
            failures.append(f'{design} at {share:.2f}%')
    block_share = 100.0 * block_slvt / block_cells
    print(f'slvt: block ({top} and every copy below it): {block_slvt} SLVT of {block_cells} cells, {block_share:.2f}%')
    if block_share > args.limit:
        failures.append(f'block at {block_share:.2f}%')

    if failures:
        print(f'FAIL: SLVT share at most {args.limit:g}%: ' + '; '.join(failures))
        return 1
    print(f'PASS: SLVT share at most {args.limit:g}% at every level and over the block')
    return 0


if __name__ == '__main__':
    sys.exit(main())
