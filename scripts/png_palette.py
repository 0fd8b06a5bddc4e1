#!/usr/bin/env python3
# ==============================================================================
# png_palette.py : rewrite a PNG picture with a small colour palette
# ==============================================================================

import argparse
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--levels", type=int, default=6, help="levels kept of each colour channel")
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Read an 8-bit RGB or RGBA picture
# ------------------------------------------------------------------------------

data = open(arguments.input, "rb").read()
assert data[:8] == b"\x89PNG\r\n\x1a\n", f"{arguments.input} is no PNG file"
position = 8
compressed = b""
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    if kind == b"IHDR":
        width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed += body
    position += 12 + length
assert depth == 8 and colour in (2, 6) and interlace == 0, "only 8-bit RGB or RGBA pictures are read"
channels = 3 if colour == 2 else 4

raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8).reshape(height, width * channels + 1)
pixels = numpy.zeros((height, width * channels), dtype=numpy.int32)
for row in range(height):
    kind, line = raw[row, 0], raw[row, 1:].astype(numpy.int32)
    above = pixels[row - 1] if row else numpy.zeros_like(line)
    if kind == 0:
        pixels[row] = line
    elif kind == 2:
        pixels[row] = (line + above) % 256
    else:
        # Left, average and Paeth filters depend on the pixel just decoded.
        current = numpy.zeros_like(line)
        for index in range(line.size):
            left = current[index - channels] if index >= channels else 0
            corner = above[index - channels] if index >= channels else 0
            if kind == 1:
                predictor = left
            elif kind == 3:
                predictor = (left + above[index]) // 2
            else:
                estimate = left + above[index] - corner
                distances = (abs(estimate - left), abs(estimate - above[index]), abs(estimate - corner))
                predictor = (left, above[index], corner)[distances.index(min(distances))]
            current[index] = (line[index] + predictor) % 256
        pixels[row] = current
rgb = pixels.reshape(height, width, channels)[:, :, :3]

# ------------------------------------------------------------------------------
# Palette of evenly spaced levels and indexed output
# ------------------------------------------------------------------------------

step = 255 / (arguments.levels - 1)
quantized = numpy.rint(rgb / step).astype(numpy.int32)
codes = (quantized[:, :, 0] * arguments.levels + quantized[:, :, 1]) * arguments.levels + quantized[:, :, 2]
used, indexed = numpy.unique(codes, return_inverse=True)
assert used.size <= 256, "too many colours for a palette"
palette = b"".join(bytes(int(round(value * step)) for value in
                         (code // arguments.levels ** 2, code // arguments.levels % arguments.levels,
                          code % arguments.levels)) for code in used)
indexed = indexed.reshape(height, width).astype(numpy.uint8)
scanlines = b"".join(b"\x00" + indexed[row].tobytes() for row in range(height))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


with open(arguments.output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", palette))
    out.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    out.write(chunk(b"IEND", b""))
print(f"png_palette: {width} x {height} pixels, {used.size} colours, wrote {arguments.output}")
