# ------------------------------------------------------------------
# tcon_top_1_2.toml   Release 1.2: panel sync polarity in metal
# ------------------------------------------------------------------

# Judges the layout that flow/polarity_change.tcl makes from release 1.1's
# final layout, against the patched RTL and bench that make writes into
# build/eco/src from eco/. The base layers of release 1.1 are held.

include = "signoff/tcon_top.common.toml"
name    = "tcon_top"
design  = "build/eco/src/design.json"

# Release 1.1's final layout, and the changed one
[vars]
base   = "build/flow"
change = "build/flow_1_2"

[files]
synth = "build/eco/synth/tcon_top.v"
def   = "$change/6_final.def"
gds   = "$change/6_final.gds"

[decks]
extra_rules = false

[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "Release 1.2 rewires spare cells and a revision tie pair in metal and via layers alone, so every cell, fill cell and pin stays where release 1.1 has it."

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The workload of release 1.1, whose change leaves BIST untouched
[power]
workload = "test=bist"
from_ns  = "bist_window_start_ns"
to_ns    = "bist_window_end_ns"

# ------------------------------------------------------------------
# Targets of the change, against release 1.1
# ------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.33

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "ir_drop_pct"
max    = 1.0

[[goal]]
figure = "drc_violations"
max    = 0

[[goal]]
figure = "router_violations"
max    = 0
