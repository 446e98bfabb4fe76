# ------------------------------------------------------------------
# tcon_top_full_deck.toml   The kit's complete rule deck on a layout
# ------------------------------------------------------------------

# Used only to run drc with the kit's extra rules (NWell, latch-up and the
# rest of the maximal deck) beside the release configuration, each run
# with its own --out:
#   signoff run signoff/tcon_top_full_deck.toml --only drc -D layout=FOLDER --out DIR
# It takes hours on this die. Everything but the deck comes from the
# release configuration, under the same name.

include = "signoff/tcon_top.base.toml"
name    = "tcon_top"

[decks]
extra_rules = true
