#!/usr/bin/env python3
"""Layout picture."""

import argparse
import os
import pathlib
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy as np

DRAW_SCRIPT = """
set platform_dir {platform}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {{R L SL}} {{
  read_lef $platform_dir/lef/asap7sc7p5t_28_${{flavor}}_1x_220121a.lef
}}
foreach ram {{fakeram_256x128 fakeram7_256x32}} {{
  read_lef $platform_dir/lef/$ram.lef
}}
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_def {def_file}

proc draw_layout {{}} {{
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {{{layers}}} {{
    gui::set_display_controls "Layers/$layer" visible true
  }}
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width {width} {png}
}}
gui::show draw_layout false
"""


def read_png(path):
    """Decode an 8-bit RGB or RGBA PNG into an array."""
    data = pathlib.Path(path).read_bytes()
    width, height, depth, colour = struct.unpack(">IIBB", data[16:26])
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"{path}: unexpected PNG format (depth {depth}, colour type {colour})")
    channels = 4 if colour == 6 else 3
    chunks = []
    offset = 8
    while offset < len(data):
        length = struct.unpack(">I", data[offset:offset + 4])[0]
        if data[offset + 4:offset + 8] == b"IDAT":
            chunks.append(data[offset + 8:offset + 8 + length])
        offset += 12 + length
    raw = np.frombuffer(zlib.decompress(b"".join(chunks)), dtype=np.uint8)
    raw = raw.reshape(height, 1 + width * channels)
    image = np.zeros((height, width * channels), dtype=np.int32)
    previous = np.zeros(width * channels, dtype=np.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 255
        else:
            # Undo the filters that depend on the pixel to the left, one pixel at a time
            out = line.copy()
            for x in range(len(out)):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                up_left = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - up_left
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - up_left))
                    guess = (left, up, up_left)[distances.index(min(distances))]
                out[x] = (out[x] + guess) & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_indexed_png(path, image):
    """Write an RGB array as a palette PNG, merging colours until 256 remain."""
    pixels = image.reshape(-1, 3)
    shift = 0
    while True:
        reduced = (pixels >> shift) << shift
        palette, index = np.unique(reduced, axis=0, return_inverse=True)
        if len(palette) <= 256:
            break
        shift += 1
    height, width = image.shape[:2]
    rows = index.astype(np.uint8).reshape(height, width)
    raw = b"".join(b"\x00" + rows[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
           + chunk(b"PLTE", palette.astype(np.uint8).tobytes())
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    pathlib.Path(path).write_bytes(png)
    return len(palette)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a small PNG.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--width", type=int, default=600, help="width in pixels")
    parser.add_argument("--layers", default="", help="layers to draw, such as \"M6 M7\"")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    with tempfile.TemporaryDirectory() as scratch:
        snapshot = os.path.join(scratch, "layout.png")
        script = os.path.join(scratch, "draw.tcl")
        pathlib.Path(script).write_text(DRAW_SCRIPT.format(
            platform=platform, lefs=" ".join(os.path.abspath(lef) for lef in args.lef),
            def_file=os.path.abspath(args.def_file), layers=args.layers, width=args.width, png=snapshot))
        print(f"drawing {args.def_file}")
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        result = subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment,
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(snapshot):
            sys.exit(result.stdout[-2000:] + result.stderr[-2000:])
        print("packing the picture into a palette")
        colours = write_indexed_png(args.png, read_png(snapshot))
    print(f"wrote {args.png}: {os.path.getsize(args.png) // 1024} KB, {colours} colours")


if __name__ == "__main__":
    main()
