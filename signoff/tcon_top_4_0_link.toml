# ------------------------------------------------------------------
# tcon_top_4_0_link.toml   Release 4.0 power and drop, link workload
# ------------------------------------------------------------------

# Run with --only bench,placement,power,ir,goals beside the sign-off: the
# bench and placement give the figures of the specification's own goals

include = "signoff/tcon_top_4_0.base.toml"
name    = "tcon_top_4_0"
design  = "build/release_4_0/src/design.json"

[decks]
extra_rules = false

# Release 2.0's link window (R44): two whole line periods of test=workload
[power]
workload = "test=workload"
from_ns  = 15605216
to_ns    = 15729461

# Core power, sign-off's power less its pads, at most 103% of release
# 3.0's 19.109 mW from the same check (R50)
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 19.682
