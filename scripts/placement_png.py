#!/usr/bin/env python3
# ==============================================================================
# placement_png.py : placement picture from a DEF
# ==============================================================================

import argparse
import struct
import sys
import zlib

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--um-per-pixel", type=float, default=4.0)
arguments = parser.parse_args()

sizes = read_lef_sizes(arguments.lef)
die, components, pins, _, _ = read_def(arguments.def_file)
scale = arguments.um_per_pixel
width = int((die[2] - die[0]) / scale) + 1
height = int((die[3] - die[1]) / scale) + 1

# ------------------------------------------------------------------------------
# Cell density and macros
# ------------------------------------------------------------------------------

density = numpy.zeros((height, width))
macros = []
for name, master, x, y, orientation in components:
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if master.startswith("RM_IHPSG13"):
        macros.append((x, y, x + cell_width, y + cell_height))
        continue
    column, row = int((x - die[0]) / scale), int((y - die[1]) / scale)
    if 0 <= row < height and 0 <= column < width:
        density[row, column] += cell_width * cell_height / (scale * scale)

image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = (24, 24, 24)
level = numpy.clip(density, 0.0, 1.0)
image[:, :, 1] = numpy.maximum(image[:, :, 1], (level * 230).astype(numpy.uint8))
image[:, :, 0] = numpy.maximum(image[:, :, 0], (level * 90).astype(numpy.uint8))
for lx, ly, ux, uy in macros:
    x0, x1 = int((lx - die[0]) / scale), int((ux - die[0]) / scale)
    y0, y1 = int((ly - die[1]) / scale), int((uy - die[1]) / scale)
    image[y0:y1, x0:x1] = (40, 70, 160)
    image[y0:y1, [x0, x1 - 1]] = (150, 180, 255)
    image[[y0, y1 - 1], x0:x1] = (150, 180, 255)
for x, y in pins.values():
    column = min(width - 1, max(0, int((x - die[0]) / scale)))
    row = min(height - 1, max(0, int((y - die[1]) / scale)))
    image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (240, 60, 60)

# ------------------------------------------------------------------------------
# PNG, north up
# ------------------------------------------------------------------------------

rows = image[::-1]
raw = b"".join(b"\x00" + rows[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.out, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"placement_png: {width} x {height} pixels, {len(macros)} macros, {len(pins)} pins")
