#!/usr/bin/env python3
# GDS merge

import argparse
import sys
from pathlib import Path

import klayout.db as db


def read_routed(def_path, technology_path, lef_paths):
    technology = db.Technology()
    technology.load(str(technology_path))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name the LEF files with full paths, since the technology file's paths count from the DEF's folder
    config.lef_files = [str(Path(path).resolve()) for path in lef_paths]
    config.read_lef_with_def = False

    # Leave every cell empty, so that its own layout can take its place
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def draw_pins(layout, top, pin_datatype, drawn_datatype):
    # Copy the port shapes onto the drawn metal, which the kit's deck reads alone
    copied = 0
    for index in list(layout.layer_indexes()):
        pin_layer = layout.get_info(index)
        if pin_layer.datatype != pin_datatype:
            continue
        pins = db.Region(top.shapes(index))
        drawn = top.shapes(layout.layer(pin_layer.layer, drawn_datatype))
        drawn.insert(pins)
        copied += pins.count()
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"reading {arguments.def_path}", flush=True)
    layout = read_routed(arguments.def_path, arguments.layers, arguments.lef)
    if not layout.has_cell(arguments.top):
        sys.exit(f"gds merge: the DEF has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    used = {layout.cell(index).name for index in top.called_cells()}

    # Read the cells' layouts into the empty cells of the same names
    for path in arguments.gds:
        print(f"reading {path}", flush=True)
        layout.read(path)

    # Drop the library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Check that every placed cell now has a layout
    empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).bbox().empty())
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, first {', '.join(empty[:5])}")

    copied = draw_pins(layout, top, arguments.pin_datatype, arguments.drawn_datatype)
    labels = sum(db.Texts(top.shapes(index)).count() for index in layout.layer_indexes())
    print(f"copied {copied} pin shapes to the drawn datatype, {labels} port labels")

    # Write no dates, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"wrote {arguments.out}: {len(used)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
