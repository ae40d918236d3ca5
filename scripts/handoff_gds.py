#!/usr/bin/env python3
# Hand-off GDS

import argparse
import sys
from pathlib import Path

import klayout.db as db

from gds_merge import draw_pins


def read_abstracts(technology_path, lef_paths, dbu):
    # Turn each LEF macro into a cell of its pins, labels and outline
    # The obstructions are left out: drawn as metal they would short every pin of the macro.
    technology = db.Technology()
    technology.load(str(technology_path))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.produce_obstructions = False
    config.dbu = dbu
    abstracts = db.Layout()
    abstracts.dbu = dbu
    for path in lef_paths:
        print(f"reading {path}", flush=True)
        abstracts.read(str(Path(path).resolve()), options)
    return abstracts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged layout of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--abstract", action="append", default=[],
                        help="LEF of a macro that has no layout of its own")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        sys.exit(f"hand-off gds: {arguments.gds} has no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # Fill each empty cell from its macro's abstract
    empty = [layout.cell(index) for index in top.called_cells() if layout.cell(index).bbox().empty()]
    abstracts = read_abstracts(arguments.layers, arguments.abstract, layout.dbu) if empty else None
    for cell in empty:
        if abstracts is None or not abstracts.has_cell(cell.name):
            sys.exit(f"hand-off gds: {cell.name} has no layout and no abstract")
        source = abstracts.cell(cell.name)
        cell.copy_tree(source)
        copied = draw_pins(layout, cell, arguments.pin_datatype, arguments.drawn_datatype)
        print(f"{cell.name}: drawn from its abstract, {copied} pin shapes, outline {cell.dbbox()}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"wrote {arguments.out}: {len(list(top.called_cells()))} cells under {arguments.top}, "
          f"{len(empty)} drawn from abstracts")


if __name__ == "__main__":
    main()
