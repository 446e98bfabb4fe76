# ----------------------------------------------------------------------------
# tcon_scan_enable.sdc   Scan enable timed against the shift clock
# ----------------------------------------------------------------------------

source [file dirname [info script]]/tcon_shift.sdc

# Every mode holds scan_en by case analysis, so this one frees it. The
# STIL sets change every input 20 ns after the shift clock's rising edge,
# and the window below allows 5 ns either side for the tester's edge
# placement. The test procedure then waits a whole shift period before the
# next core_clk pulse, so one shift period is a conservative bound for the
# paths to the scan flops and the gates' test enables.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock scan_clk -max 25.0 [get_ports scan_en]
set_input_delay -clock scan_clk -min 15.0 [get_ports scan_en]
