# ------------------------------------------------------------------
# tcon_top_4_0_capture.toml   Release 4.0 power and drop, scan capture
# ------------------------------------------------------------------

# The scan patterns replayed through the pads on the final netlist (make
# release-4-0-test-power). Run with --only placement,power,ir,goals and the
# design that make writes into the test power folder.

include = "signoff/tcon_top_4_0.base.toml"
name    = "tcon_top_4_0_capture"
design  = "$test_power/design.json"

[vars]
test_power = "build/test_power"

[decks]
extra_rules = false

# Launch and capture pulse of the transition pattern with the most
# toggles. The power check takes the clock period of the whole run, so the
# run shifts at the capture period too. Because the window holds only the
# two pulses, with the same loaded state and held inputs, its activity is
# the one that the 40 ns shift of the test procedure gives.
[power]
mode     = "capture"
workload = "test=scan,vectors=scan.vec +shift_ns=11.765"
from_ns  = "capture_from_ns"
to_ns    = "capture_to_ns"
