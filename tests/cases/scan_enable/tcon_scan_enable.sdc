# ----------------------------------------------------------------------------
# tcon_scan_enable.sdc   Scan enable moved late, a planted miss
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../../constraints/tcon_scan_enable.sdc

# The tester's scan enable 39 ns after the shift clock edge
set_input_delay -clock scan_clk -max 39.0 [get_ports scan_en]
