# ==============================================================================
# fescue_dfm_deck.toml : the Fescue-DFM block with the kit's whole DRC deck
# ==============================================================================
# The same block, limits and files as fescue_dfm.toml; only [decks] differs:
# the extra rules run too. Used as: signoff run signoff/fescue_dfm_deck.toml
# --only drc --out build/signoff-deck. The density rules stay out, since metal
# fill is the chip's (doc/integration.rst).

name    = "fescue_dfm-deck"
include = ["signoff/fescue_dfm.limits.toml", "signoff/fescue_dfm.block.toml"]

# The extra parts of the deck were still running after 5 h 16 min on run 18's
# layout, against a time-out of 6 h at patience 2. Patience 3 gives them 9 h.
patience = 3

[decks]
extra_rules = true
