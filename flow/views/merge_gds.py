#!/usr/bin/env python3
"""Hand-off layout of a level"""
import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PIN_DATATYPE = 251


def fail(message):
    sys.exit("merge: " + message)


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def lef_options(tech):
    # Take the kit's layer map for LEF, with pins, labels and the outline
    root = ElementTree.parse(tech).getroot()
    layer_map = root.find("./reader-options/lefdef/layer-map")
    if layer_map is None or not layer_map.text:
        fail(f"{tech} has no LEF layer map")
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = db.LayerMap.from_string(layer_map.text.strip()[len("layer_map("):-1].replace("';'", "'\n'").replace("'", ""))
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "BOUNDARY"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_routing = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the flow's layout of the level")
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a memory with no layout in the kit")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block inside")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    print(f"merge: {args.gds}, top cell {top.name}, {layout.cells()} cells")

    # Check that each block inside is the layout of its own flow
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not layout.has_cell(name):
            fail(f"{args.gds} holds no {name}")
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            fail(f"{path} holds no {name}")
        inside = layout.cell(layout.cell_by_name(name))
        alone = block.cell(block.cell_by_name(name))
        if shape_counts(layout, inside) != shape_counts(block, alone) or inside.bbox() != alone.bbox() \
                or sorted(layout.cell(child).name for child in inside.each_child_cell()) \
                != sorted(block.cell(child).name for child in alone.each_child_cell()):
            fail(f"{name} in {args.gds} differs from {path}")
        print(f"merge: {name} holds the same shapes and cells as {path}")

    # Draw each memory from its abstract into its empty cell
    options = lef_options(args.tech)
    for path in args.lef:
        memory = db.Layout()
        memory.read(path, options)
        names = [cell.name for cell in memory.each_cell() if not cell.is_empty() and layout.has_cell(cell.name)]
        if not names:
            fail(f"{path} gives no cell that {args.gds} uses")
        # Draw the pins on the metal too, where the routed wires end
        for index in list(memory.layer_indexes()):
            info = memory.get_info(index)
            if info.datatype == PIN_DATATYPE:
                metal = memory.layer(info.layer, 0)
                for cell in memory.each_cell():
                    cell.shapes(metal).insert(cell.shapes(index))
        for name in names:
            target = layout.cell(layout.cell_by_name(name))
            if not target.is_empty():
                fail(f"{name} already has a layout in {args.gds}")
            target.copy_tree(memory.cell(memory.cell_by_name(name)))
            print(f"merge: {name} drawn from {path} ({target.bbox().to_dtype(layout.dbu)})")

    # Stop on any cell that is still empty
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        fail(f"cells without layout remain: {' '.join(sorted(empty))}")
    layout.write(args.out)
    print(f"merge: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
