# ------------------------------------------------------------------
# tcon_top_3_0_capture.toml   Release 3.0 layout timed in at-speed capture
# ------------------------------------------------------------------

# Release 3.0's sign-off with the capture mode added. Run with --only
# timing,crossings: release 3.0 itself is signed off without it.

include = "signoff/tcon_top_3_0.toml"

[[mode]]
name = "capture"
sdc  = ["constraints/tcon_capture.sdc"]

# The tester sets these inputs during the load and holds them through both
# pulses, so the capture SDC bounds them without a clock and they show as
# asynchronous inputs to core_clk registers
[[crossing]]
scheme = "other"
from   = ["link_data", "link_valid", "link_ctrl", "spi_mosi"]
modes  = ["capture"]
reason = "In capture the tester holds every input from the load through both pulses, so none changes near a capture edge."
