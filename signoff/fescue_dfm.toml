# ==============================================================================
# fescue_dfm.toml : sign-off configuration of the Fescue-DFM block
# ==============================================================================

include = ["signoff/fescue_dfm.limits.toml", "signoff/fescue_dfm.block.toml", "signoff/fescue_dfm.views.toml"]

# Every tool's time-out doubled: the whole run's slowest checks (DRC in tiles,
# the RTL check) ran close to their plain time-outs on this 5.6 mm2 core.
patience = 2

# The kit's extra rules run on one core each and had not ended after 100
# minutes on this 5.6 mm2 core, so the run takes the main rules, as a release
# does above 10,000 cells. signoff/fescue_dfm_deck.toml runs the whole deck.
[decks]
extra_rules = false
