#!/usr/bin/env python3
"""Layout picture from a GDS."""

import argparse
import time

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first: layer/datatype, fill colour, name
LAYERS = [
    ("100/0", 0xe4e4e4, 0, "cell outlines"),
    ("20/0", 0x6080e0, 0, "M2"),
    ("30/0", 0x50b060, 0, "M3"),
]
OUTLINE = (1000, 0)
MEMORY = (1001, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Load the layout
    start = time.time()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-color", "#202020")
    index = view.load_layout(args.gds, False)
    print(f"read {args.gds} in {time.time() - start:.0f} s", flush=True)

    # Draw the chosen layers in solid colours
    view.clear_layers()
    for source, colour, pattern, name in LAYERS:
        node = lay.LayerProperties()
        node.source = f"{source}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.name = name
        view.insert_layer(view.end_layers(), node)

    # Outline each macro instance of the top cell, so that tiles and memories stand out
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    outline = layout.layer(*OUTLINE)
    memory = layout.layer(*MEMORY)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            top.shapes(memory).insert(instance.bbox())
        if name.startswith("fakeram") or name == "ras_tile":
            top.shapes(outline).insert(instance.bbox())
            print(f"outlined {name} at {instance.dbbox()}")
    node = lay.LayerProperties()
    node.source = f"{MEMORY[0]}/{MEMORY[1]}@{index + 1}"
    node.frame_color = 0xa0a0a0
    node.fill_color = 0xa0a0a0
    node.dither_pattern = 0
    node.name = "memories"
    view.insert_layer(view.end_layers(), node)
    node = lay.LayerProperties()
    node.source = f"{OUTLINE[0]}/{OUTLINE[1]}@{index + 1}"
    node.frame_color = 0x000000
    node.fill_color = 0x000000
    node.dither_pattern = 1
    node.width = 3
    node.name = "macros"
    view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = 99
    view.zoom_fit()

    # Write the picture at the die's aspect ratio
    box = view.cellview(index).layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height}) in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
