# ------------------------------------------------------------------
# tcon_top_metal_trial.toml   Rehearsal of a metal-only change
# ------------------------------------------------------------------

# Judges the layout that flow/metal_trial.tcl makes from a final layout
# against that layout, with the base layers held, each run with its own
# --out:
#   signoff run signoff/tcon_top_metal_trial.toml --only frozen,routing,antenna \
#     -D layout=TRIAL -D base=FINAL --out DIR
# The trial changes the metal revision, so it is not compared with the RTL.

include = "signoff/tcon_top.base.toml"
name    = "tcon_top"

# The final layout that the trial starts from, read from its DEF, since
# the layout tool writes a database of its own schema
[vars]
base = "build/flow"

[decks]
extra_rules = false

[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "A metal-only change may rewire the revision ties and the spare cells, and must leave every cell, fill cell and pin where the base layout has it."
