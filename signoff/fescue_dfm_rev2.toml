# ==============================================================================
# fescue_dfm_rev2.toml : sign-off configuration of revision 2
# ==============================================================================

name    = "fescue_dfm-rev2"
include = ["signoff/fescue_dfm.limits.toml", "signoff/fescue_dfm.block.toml", "signoff/fescue_dfm.rev2.toml"]

# The same patience and DRC rules as revision 1's fescue_dfm.toml, whose
# layout this one shares apart from a few wires.
patience = 2

[decks]
extra_rules = false
