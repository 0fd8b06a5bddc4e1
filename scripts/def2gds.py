#!/usr/bin/env python3
# ==============================================================================
# def2gds.py : GDS of the final DEF with the kit's cells and macros
# ==============================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Read the layout with the kit's layer map
# ------------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [arguments.tech_lef] + arguments.lef
lefdef.map_file = arguments.layer_map
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Merge the cell and macro layouts
# ------------------------------------------------------------------------------

# Cells read from LEF are only abstracts; each is replaced by its drawn layout.
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

# No time stamps, so that a rebuild of the same DEF gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"def2gds: wrote {arguments.out}, top cell {top.name}")
