# ------------------------------------------------------------------
# tcon_top.base.toml   Release 1.1's design, views and power workload,
# for every configuration but the decks' rule set
# ------------------------------------------------------------------

include  = "signoff/tcon_top.common.toml"
design   = "design.json"

# ------------------------------------------------------------------
# Implementation views
# ------------------------------------------------------------------

[files]
synth = "build/synth/tcon_top.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# BIST draws about 83 mW of core power against 25 mW for the link workload
# (own check ir-workloads, typical corner), so it is the power workload. The
# window lies inside the March, which the bench marks once BIST is running.
[power]
workload = "test=bist"
from_ns  = "bist_window_start_ns"
to_ns    = "bist_window_end_ns"
