# ----------------------------------------------------------------------------
# tcon_shift_ports.sdc   Tester timing of every port in scan shift
# ----------------------------------------------------------------------------

# ============================================================================
# Tester interface
# ============================================================================

# Read after tcon_shift.sdc where the layout is repaired in shift. Sign-off
# gives the shift mode the tester's window on every port, clock pins aside,
# beside the scan ports that tcon_shift.sdc constrains.
set tester_ports [all_inputs -no_clocks]
set_input_delay  -clock scan_clk -min 1.0  $tester_ports
set_input_delay  -clock scan_clk -max 10.0 $tester_ports

set_output_delay -clock scan_clk -min 0.0  [all_outputs]
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
