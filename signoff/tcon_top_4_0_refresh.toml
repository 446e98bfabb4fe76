# ------------------------------------------------------------------
# tcon_top_4_0_refresh.toml   Release 4.0 power and drop, self-refresh
# ------------------------------------------------------------------

# Run with --only bench,placement,power,ir,goals beside the sign-off: the
# bench and placement give the figures of the specification's own goals

include = "signoff/tcon_top_4_0.base.toml"
name    = "tcon_top_4_0"
design  = "build/release_4_0/src/design.json"

[decks]
extra_rules = false

# Release 2.0's self-refresh window (R44): lines 0 and 1 of the second
# store frame of test=self_refresh, with the link idle
[power]
workload = "test=self_refresh"
from_ns  = 1998590
to_ns    = 2122839

# Core power, sign-off's power less its pads, at most 103% of release
# 3.0's 15.779 mW from the same check (R50)
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 16.252
