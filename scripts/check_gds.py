#!/usr/bin/env python3
# GDS read-back

import argparse
import sys
from collections import Counter

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--require", action="append", default=[], help="cell that the top must place")
    arguments = parser.parse_args()

    # Read the layout and find its top
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{arguments.gds}: top cells {', '.join(tops)}")
    if tops != [arguments.top]:
        sys.exit(f"gds check: expected the single top cell {arguments.top}")
    top = layout.cell(arguments.top)

    # Count placements of each cell and the shapes of each layer
    placed = Counter()
    for iterator in [top.begin_instances_rec()]:
        while not iterator.at_end():
            placed[layout.cell(iterator.inst_cell().cell_index()).name] += 1
            iterator.next()
    shapes = Counter()
    for index in layout.layer_indexes():
        count = sum(layout.cell(cell).shapes(index).size() for cell in list(top.called_cells()) + [top.cell_index()])
        if count:
            shapes[str(layout.get_info(index))] += count
    print(f"{len(placed)} cells placed {sum(placed.values())} times, shapes on {len(shapes)} layers")
    for layer, count in sorted(shapes.items()):
        print(f"  layer {layer:>8}: {count} shapes")

    # Fail on a cell without geometry of its own or below it
    empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).bbox().empty())
    for name in empty:
        print(f"  empty cell {name}, placed {placed[name]} times")
    missing = [name for name in arguments.require if name not in placed]
    for name in missing:
        print(f"  required cell {name} is not placed")
    if empty or missing or not shapes:
        sys.exit(f"gds check: {len(empty)} empty cells, {len(missing)} required cells missing")
    print(f"gds check passed: every one of {len(placed)} cells has geometry")


if __name__ == "__main__":
    main()
