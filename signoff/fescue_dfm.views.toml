# ==============================================================================
# fescue_dfm.views.toml : design, files and hand-off views
# ==============================================================================

design  = "design.json"

# Another layout build is judged with -D build=FOLDER.
[vars]
build = "build/fescue_dfm"

[files]
synth = "$build/1_synth.v"
def   = "$build/7_final.def"
gds   = "$build/fescue_dfm.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make handoff copies these from the views of the final layout. The netlist
# and the GDS are not committed; handoff/MANIFEST holds their checksums.
[[rebuilt]]
built     = "$build/views/fescue_dfm.lef"
committed = "handoff/fescue_dfm.lef"

[[rebuilt]]
built     = "$build/views/fescue_dfm_slow.lib"
committed = "handoff/fescue_dfm_slow.lib"

[[rebuilt]]
built     = "$build/views/fescue_dfm_fast.lib"
committed = "handoff/fescue_dfm_fast.lib"

[[rebuilt]]
built     = "$build/views/fescue_dfm_func.sdc"
committed = "handoff/fescue_dfm_func.sdc"

[[rebuilt]]
built     = "$build/views/fescue_dfm_shift.sdc"
committed = "handoff/fescue_dfm_shift.sdc"

[[rebuilt]]
built     = "$build/views/fescue_dfm_capture.sdc"
committed = "handoff/fescue_dfm_capture.sdc"

[[rebuilt]]
built     = "$build/views/fescue_dfm_pins.csv"
committed = "handoff/fescue_dfm_pins.csv"

[[rebuilt]]
built     = "$build/views/fescue_dfm_spares.csv"
committed = "handoff/fescue_dfm_spares.csv"
