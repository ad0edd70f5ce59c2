#!/usr/bin/env python3
# Share of the cell area taken by hold buffers

import argparse
import re
import sys

from layout_cells import LayoutError, copies_argument, copies_text, read_levels

# Hold repair, in whichever step it runs, names each buffer that it inserts
# hold<N>. Setup repair, the clock tree and the port buffers use other names
# (rebuffer<N>, clkbuf_*, input<N>), so the name alone tells them apart.
HOLD_NAME = re.compile(r'hold\d+')
HOLD_MASTER = re.compile(r'(BUF|HB)\w*_ASAP7_75t_\w+')


def measure(level, masters):
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in level['components']:
        kind, size = masters[master]
        if kind != 'cell':
            continue
        area += size
        leaf = name.rsplit('/', 1)[-1]
        if HOLD_NAME.fullmatch(leaf):
            if not HOLD_MASTER.fullmatch(master):
                raise LayoutError(f'{name} is named as a hold buffer but is a {master}')
            hold_area += size
            hold_count += 1
    if area == 0:
        raise LayoutError(f'{level["path"]} holds no standard cell')
    return hold_count, hold_area, area


def main():
    parser = argparse.ArgumentParser(description='Share of the cell area taken by hold buffers, per level and over the block')
    parser.add_argument('--def', dest='defs', action='append', required=True, help="a level's DEF; give every level")
    parser.add_argument('--lef', action='append', required=True, help='LEF of cells, memories and partitions')
    parser.add_argument('--copies', action='append', type=copies_argument, default=[],
                        help='LEVEL=N, the number of copies of a level that the block must hold')
    parser.add_argument('--after-hold-repair', action='store_true',
                        help='the layouts come from after hold repair, so each level must hold hold buffers')
    parser.add_argument('--limit', type=float, default=7.0, help='largest share in percent, not reached')
    args = parser.parse_args()

    try:
        levels, masters, top = read_levels(args.defs, args.lef, dict(args.copies))
        figures = {design: measure(level, masters) for design, level in levels.items()}
    except LayoutError as error:
        print(f'hold: {error}')
        print('FAIL: hold buffer share not measured')
        return 1

    print('hold: hold buffers are the cells named hold<N> (buffers and delay cells of hold repair);')
    print('hold: cell area leaves out macros, partitions, taps, end caps and fillers')
    failures = []
    block_hold = 0.0
    block_area = 0.0
    block_count = 0
    for design, level in levels.items():
        count, hold_area, area = figures[design]
        share = 100.0 * hold_area / area
        copies = level['copies']
        block_hold += copies * hold_area
        block_area += copies * area
        block_count += copies * count
        print(f'hold: {design} ({copies_text(design, level)}): hold buffers {count}, '
              f'{hold_area:.1f} um2 of {area:.1f} um2 cell area, {share:.2f}%')
        if share >= args.limit:
            failures.append(f'{design} at {share:.2f}%')
        if args.after_hold_repair and count == 0:
            failures.append(f'{design} has no cell named as a hold buffer after hold repair')
    block_share = 100.0 * block_hold / block_area
    print(f'hold: block ({top} and every copy below it): hold buffers {block_count}, '
          f'{block_hold:.1f} um2 of {block_area:.1f} um2 cell area, {block_share:.2f}%')
    if block_share >= args.limit:
        failures.append(f'block at {block_share:.2f}%')
    if not args.after_hold_repair:
        print('hold: note: these layouts come from before the clock tree stage and its hold repair')

    if failures:
        print(f'FAIL: hold buffer share under {args.limit:g}%: ' + '; '.join(failures))
        return 1
    print(f'PASS: hold buffer share under {args.limit:g}% at every level and over the block')
    return 0


if __name__ == '__main__':
    sys.exit(main())
