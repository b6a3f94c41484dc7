#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and fills its cells from the cell and block GDS files."""
import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def paste(source, source_cell, target, target_cell, filled, block_pins):
    """Copies a cell's shapes and instances, mapping child cells by name onto the target layout."""
    for index in source.layer_indexes():
        info = source.get_info(index)
        target_cell.shapes(target.layer(info)).insert(source_cell.shapes(index))
        # The block's pins must be metal that the top's wires can meet.
        if block_pins and info.datatype == PIN_DATATYPE:
            drawn = target.layer(db.LayerInfo(info.layer, DRAWN_DATATYPE))
            target_cell.shapes(drawn).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        target_child = target.cell(child.name)
        if target_child is None:
            target_child = target.create_cell(child.name)
        if child.name not in filled and is_empty(target_child):
            paste(source, child, target, target_child, filled, False)
        filled.add(child.name)
        array = instance.cell_inst.dup()
        array.cell_index = target_child.cell_index()
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and blocks, first match wins")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map and every LEF macro as an empty cell, so that the GDS
    # files give the layout. The LEF paths of the technology file would count from the DEF's
    # folder, so they are replaced.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    # KLayout takes a relative LEF path from the DEF's folder and skips a file that it can't find
    # there, which left a block's size unknown and put each mirrored block one width off.
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"{top.name}: {layout.cells()} cells from {args.def_file}")

    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append((path, source))

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    filled = set()
    missing = []
    blocks = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in filled or not is_empty(cell):
            continue
        for path, source in sources:
            source_cell = source.cell(cell.name)
            if source_cell is None:
                continue
            block = source_cell.child_cells() > 0
            paste(source, source_cell, layout, cell, filled, block)
            filled.add(cell.name)
            if block:
                blocks += 1
                print(f"{cell.name}: block from {path}")
            break
        else:
            if allow_empty and allow_empty.fullmatch(cell.name):
                print(f"{cell.name}: no layout, left as a black box")
            else:
                missing.append(cell.name)

    if missing:
        print(f"error: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1
    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"wrote {args.output}: {len(filled)} cells filled, {blocks} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
