#!/usr/bin/env python3
# ==============================================================================
# tm2_spacing.py : TopMetal2 spacing beside wide lines in a GDS
# ==============================================================================

import argparse
import sys

import klayout.db as db

# The kit's TM2.bR: 5 um between TopMetal2 lines where one of them is wider
# than 5 um and they run side by side for more than 50 um.
TOPMETAL2_LAYERS = [(134, 0), (134, 2)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
if top is None:
    sys.exit(f"tm2_spacing: no top cell {arguments.top} in {arguments.gds}")


def microns(value):
    return int(round(value / layout.dbu))


# ------------------------------------------------------------------------------
# TopMetal2 of the whole hierarchy
# ------------------------------------------------------------------------------

metal = db.Region()
for layer, datatype in TOPMETAL2_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()

# An opening by half the width leaves only the parts wider than 5 um.
wide = metal.sized(-microns(WIDE_UM / 2)).sized(microns(WIDE_UM / 2))

# Shielding is off: every wide line is also in the first region, where its own
# edges would hide it from its neighbours.
markers = metal.separation_check(wide, microns(SPACE_UM), min_projection=microns(RUN_UM) + 1, shielded=False)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = [
    f"layout          {arguments.gds}",
    f"top cell        {top.name}",
    f"TopMetal2       {metal.count()} merged shapes, {metal.area() * layout.dbu ** 2:.1f} um2",
    f"wider than {WIDE_UM:.0f} um {wide.count()} shapes",
    f"markers         {markers.count()} edge pairs closer than {SPACE_UM:.0f} um over more than {RUN_UM:.0f} um",
]
for pair in list(markers.each())[:20]:
    first = pair.first.bbox()
    lines.append(f"  at ({first.left * layout.dbu:.2f}, {first.bottom * layout.dbu:.2f}) "
                 f"to ({first.right * layout.dbu:.2f}, {first.top * layout.dbu:.2f})")
text = "\n".join(lines) + "\n"
with open(arguments.report, "w") as report:
    report.write(text)
print(text, end="")
failed = 1 if markers.count() else 0
print(f"tm2_spacing: {1 - failed} passed, {failed} failed")
sys.exit(failed)
