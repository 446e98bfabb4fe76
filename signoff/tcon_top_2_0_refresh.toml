# ------------------------------------------------------------------
# tcon_top_2_0_refresh.toml   Release 2.0 power and drop, self-refresh
# ------------------------------------------------------------------

# Run with --only power,ir beside the sign-off, for the power of the panel
# refreshed from the frame store

include = "signoff/tcon_top_2_0.base.toml"

[decks]
extra_rules = false

# Lines 0 and 1 of the second store frame of the self-refresh test, from
# the core edge that starts line 0 to the one that starts line 2. The link
# carries no word between the last burst of link frame 1 (1,565,084 ns) and
# the FRAME_START of link frame 2 (2,619,342 ns). Each of the two lines shows
# a line from the line buffer while the second decoder fills the buffer
# with the line after next, as in every active line of a full-size store frame.
[power]
workload = "test=self_refresh"
from_ns  = 1998590
to_ns    = 2122839
