# ------------------------------------------------------------------
# tcon_top.toml   Sign-off configuration of Bainbridge-TCON
# ------------------------------------------------------------------

include = "signoff/tcon_top.base.toml"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's main rules and density, without its extra rules, as at a
# release of over 10,000 cells: with them, part 0 of the extra rules had
# not ended after 2.5 hours on this 3.5 mm die (R07).
[decks]
extra_rules = false
