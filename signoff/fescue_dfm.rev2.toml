# ==============================================================================
# fescue_dfm.rev2.toml : design, files, views and frozen base of revision 2
# ==============================================================================

# The patched copy of the sources and its design file are written by make
# (make/rev2.mk) into revision 2's build.
design  = "build/fescue_dfm_rev2/design.json"

[vars]
build = "build/fescue_dfm_rev2"
base  = "build/fescue_dfm"

# The synthesized netlist of the patched RTL, against which the changed
# layout is proved. The layout itself is release 1.1's, changed in metal.
[files]
synth = "$build/1_synth.v"
def   = "$build/7_final.def"
gds   = "$build/fescue_dfm.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# Release 1.1's final layout (commit 2b006f9, run 21). Every cell, fill cell,
# pin and the clock tree stay as they are, and so does every connection but
# those of the cells that the change file names. The command holds the wires
# of the layers under layers unchanged, so these are the layers that the
# change leaves alone: its nets were routed on Metal1 to Metal5.
[frozen]
start  = "$base/7_final.def"
keep   = ["base_layers", "netlist", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_c098_nand2_0", "spare_c098_mux2_0", "_159368_", "_168049_", "_169497_", "_174190_"]
reason = "revision 2 takes the NAND2 and MUX2 of spare cluster c098 for ID bits 8 and 9, and moves one input of each of four logic cells (the drift event's NOR2 and AOI21, whose NOR2 input goes to tie spare_c104_tie_2, and the AOI21s of prdata bits 8 and 9) onto the new nets (eco/rev2/changes.txt)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make rev2-handoff copies these from revision 2's views. The netlist, the
# GDS and the parasitics are not committed; handoff/rev2/MANIFEST holds their
# checksums.
[[rebuilt]]
built     = "$build/views/fescue_dfm.lef"
committed = "handoff/rev2/fescue_dfm.lef"

[[rebuilt]]
built     = "$build/views/fescue_dfm_slow.lib"
committed = "handoff/rev2/fescue_dfm_slow.lib"

[[rebuilt]]
built     = "$build/views/fescue_dfm_fast.lib"
committed = "handoff/rev2/fescue_dfm_fast.lib"

[[rebuilt]]
built     = "$build/views/fescue_dfm_func.sdc"
committed = "handoff/rev2/fescue_dfm_func.sdc"

[[rebuilt]]
built     = "$build/views/fescue_dfm_shift.sdc"
committed = "handoff/rev2/fescue_dfm_shift.sdc"

[[rebuilt]]
built     = "$build/views/fescue_dfm_capture.sdc"
committed = "handoff/rev2/fescue_dfm_capture.sdc"

[[rebuilt]]
built     = "$build/views/fescue_dfm_pins.csv"
committed = "handoff/rev2/fescue_dfm_pins.csv"

[[rebuilt]]
built     = "$build/views/fescue_dfm_spares.csv"
committed = "handoff/rev2/fescue_dfm_spares.csv"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------

# The frozen figures of a metal-only change. The router reroutes the 12 nets
# that the change file touches and moves the wires of three neighbours.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 15
