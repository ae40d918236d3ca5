#!/usr/bin/env python3
# Top GDS merge

import argparse
import fnmatch
import sys

import klayout.db as db

from gds_merge import draw_pins, read_routed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of macros that have no layout and stay empty cells")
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

    # Read the cells', memories' and tile's layouts into the empty cells of the same names
    for path in arguments.gds:
        print(f"reading {path}", flush=True)
        layout.read(path)

    # Drop the library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Check that every placed cell but the black boxes now has a layout
    black = sorted(name for name in used if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box))
    empty = sorted(name for name in used if name not in black
                   and layout.cell(layout.cell_by_name(name)).bbox().empty())
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, first {', '.join(empty[:5])}")
    print(f"black boxes left empty: {', '.join(black) or 'none'}")

    copied = draw_pins(layout, top, arguments.pin_datatype, arguments.drawn_datatype)
    labels = sum(db.Texts(top.shapes(index)).count() for index in layout.layer_indexes())
    print(f"copied {copied} pin shapes to the drawn datatype, {labels} port labels")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(arguments.out, options)
    print(f"wrote {arguments.out}: {len(used)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
