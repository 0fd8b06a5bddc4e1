# ==============================================================================
# fescue_dfm_deck.toml : the Fescue-DFM block with the kit's whole DRC deck
# ==============================================================================
# The same block, limits and files as fescue_dfm.toml; only [decks] differs:
# the extra rules run too. Used as: signoff run signoff/fescue_dfm_deck.toml
# --out build/signoff-deck. The density rules stay out, since metal fill is
# the chip's (doc/integration.rst).

name    = "fescue_dfm-deck"
include = ["signoff/fescue_dfm.limits.toml", "signoff/fescue_dfm.block.toml", "signoff/fescue_dfm.views.toml"]

# With the rows in segments the slowest part takes 49 minutes (run 21), and
# the whole run 1 h 26 min. Patience 3 is kept from the uncut rows, whose
# latch-up and device parts had not ended after 5 h 26 min.
patience = 3

[decks]
extra_rules = true
