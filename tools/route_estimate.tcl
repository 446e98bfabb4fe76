# ----------------------------------------------------------------------------
# route_estimate.tcl   Layout tool's wire estimate from global routes
# ----------------------------------------------------------------------------

# Gcell centres and OpenROAD's pricing of clock trunks. The tool's taut
# routes put the trunk-node arrivals of release 4.0's clock tree stage
# 0.065 ns (one standard deviation) from the routed ones on sign-off's
# parasitics, and the centres 0.032 ns.
set_global_route_estimate centers
