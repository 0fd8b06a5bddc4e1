# ==============================================================================
# fescue_dfm_rev2_deck.toml : revision 2 with the kit's whole DRC deck
# ==============================================================================

# Revision 2's metal differs from release 1.1's, so the whole deck runs on its
# GDS too: signoff run signoff/fescue_dfm_rev2_deck.toml --out
# build/signoff-rev2-deck. Only [decks] and the name differ from
# fescue_dfm_rev2.toml.

name    = "fescue_dfm-rev2-deck"
include = ["signoff/fescue_dfm.limits.toml", "signoff/fescue_dfm.block.toml", "signoff/fescue_dfm.rev2.toml"]
patience = 3

[decks]
extra_rules = true
