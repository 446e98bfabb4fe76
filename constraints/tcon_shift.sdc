# ----------------------------------------------------------------------------
# tcon_shift.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Scan clock
# ============================================================================

# In test mode the link, SPI and panel trees are fed from core_clk through
# their clock muxes, so scan_clk reaches every register.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Test mode selects the scan clock, the scan outputs and the reset bypass,
# and scan_en holds every register in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset pad inactive during shift, and in test mode
# it reaches every register through the reset bypass.
set_case_analysis 1 [get_ports rst_n]

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Board loads lie above the output pads' Liberty limit of 2.1 pF, but
# inside their delay tables, which reach 15 pF.
set_load 5.0  [get_ports {link_credit link_rclk}]
set_load 10.0 [get_ports {pnl_clk pnl_data[*] pnl_hs pnl_vs pnl_de}]
set_load 10.0 [get_ports spi_miso]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Design rules
# ============================================================================

set_max_fanout 8 [current_design]

# ============================================================================
# Tester interface
# ============================================================================

# The tester drives and strobes within a quarter of the shift period,
# against the scan clock at its pin.
set tester_inputs [get_ports {link_data[*] link_valid link_ctrl spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 1.0  $tester_inputs

set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0  [all_outputs]
