#!/usr/bin/env python3
# ==============================================================================
# plant.py : block cut with one LU.c and one NW.a violation
# ==============================================================================

import argparse

import klayout.db as db

# The cut holds the 64x64 line macro at the west edge and the rows around it.
# Only whole instances and whole top-level shapes are kept, so the cut adds no
# clipped edges of its own.
CUT = db.DBox(0.0, 250.0, 900.0, 340.0)
PLANT_X = 910.0
PLANT_Y = 290.0

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "pSD": (14, 0),
    "NWell": (31, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="fescue_dfm")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
block = layout.cell(arguments.top)
layout.rename_cell(block.cell_index(), f"{arguments.top}_whole")
cut = layout.create_cell(arguments.top)
area = CUT.to_itype(layout.dbu)

# ------------------------------------------------------------------------------
# Whole instances and shapes inside the cut
# ------------------------------------------------------------------------------

for instance in block.each_overlapping_inst(area):
    if instance.bbox().inside(area):
        cut.insert(instance.cell_inst)
for layer in layout.layer_indexes():
    for shape in block.shapes(layer).each_overlapping(area):
        if shape.bbox().inside(area):
            cut.shapes(layer).insert(shape)


def draw(name, left, bottom, right, top):
    layer = layout.layer(*LAYERS[name])
    box = db.DBox(PLANT_X + left, PLANT_Y + bottom, PLANT_X + right, PLANT_Y + top)
    cut.shapes(layer).insert(box)


# ------------------------------------------------------------------------------
# LU.c: abutted NWell tie without a contact of its own
# ------------------------------------------------------------------------------

# A PMOS whose drain Activ runs on as an N+ tie 8.4 um long. The tie has no
# Cont, and its far end lies 9 um from the drain contact, beyond the 6 um of
# LU.c. Every other dimension keeps a margin on the kit's device rules.
draw("NWell", -1.0, -1.0, 11.0, 2.0)
draw("Activ", 0.0, 0.0, 10.0, 1.0)
draw("pSD", -0.4, -0.4, 1.6, 1.4)
draw("GatPoly", 0.5, -0.25, 0.63, 1.25)
for left in (0.2, 0.8):
    draw("Cont", left, 0.42, left + 0.16, 0.58)
    draw("Metal1", left - 0.06, 0.36, left + 0.22, 0.64)

# ------------------------------------------------------------------------------
# NW.a: NWell narrower than 0.62 um
# ------------------------------------------------------------------------------

draw("NWell", 0.0, 6.0, 0.5, 9.0)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.select_cell(cut.cell_index())
layout.write(arguments.out, options)
print(f"plant: {arguments.out}, cut {CUT}, LU.c and NW.a planted at ({PLANT_X}, {PLANT_Y})")
