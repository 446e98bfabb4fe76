# ------------------------------------------------------------------
# tcon_top_4_0_shift.toml   Release 4.0 power and drop, scan shift
# ------------------------------------------------------------------

# The scan patterns replayed through the pads on the final netlist (make
# release-4-0-test-power). Run with --only placement,power,ir,goals and the
# design that make writes into the test power folder.

include = "signoff/tcon_top_4_0.base.toml"
name    = "tcon_top_4_0_shift"
design  = "$test_power/design.json"

[vars]
test_power = "build/test_power"

[decks]
extra_rules = false

# The load and unload with the most scan cell transitions, at the shift
# period of 40 ns
[power]
mode     = "shift"
workload = "test=scan,vectors=scan.vec"
from_ns  = "shift_from_ns"
to_ns    = "shift_to_ns"
