# ------------------------------------------------------------------
# tcon_top_4_0_full_deck.toml   The kit's complete rule deck on release 4.0
# ------------------------------------------------------------------

# Used only to run drc with the kit's extra rules beside the release 4.0
# configuration, with its own --out:
#   signoff run signoff/tcon_top_4_0_full_deck.toml --only drc --out DIR

include = "signoff/tcon_top_4_0.base.toml"
name    = "tcon_top_4_0"
design  = "build/release_4_0/src/design.json"

[decks]
extra_rules = true
