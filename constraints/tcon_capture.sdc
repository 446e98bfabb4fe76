# ----------------------------------------------------------------------------
# tcon_capture.sdc   At-speed scan capture mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock
# ============================================================================

# The tester gives a launch and a capture pulse one functional period apart.
create_clock -name core_clk -period 11.765 [get_ports core_clk]
set_clock_uncertainty -setup 0.353 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# No other clock exists in capture. The link and SPI trees and the panel
# output registers take core_clk through their clock muxes, and the tester
# holds the link_clk and spi_sclk pads. The link_rclk pad carries core_clk
# through the returned clock gate, and the pnl_clk pad the divider register,
# a scan flop, so both are data outputs here.

# ============================================================================
# Mode
# ============================================================================

# Test mode selects core_clk on every tree, the scan outputs and the reset
# bypasses, and scan_en low lets the registers capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST run register is a scan flop and may hold either value, so the
# functional and the BIST paths to the macros are both timed.

# The scan data pins and lockup latches are still timed, because the flops'
# scan data checks do not depend on scan_en. This mode therefore also covers
# a chain pattern, which shifts twice at the capture period.

# Transition patterns keep the reset pad high, which the pattern check
# asserts. A reset pattern holds it low through a single stuck-at pulse,
# which is not at speed.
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

# The tester sets these inputs in its window, at most 10 ns after a shift
# edge during the load, and holds them through both pulses. At least one
# more shift period passes before the launch pulse, so 30 ns bounds them and
# no edge of theirs comes near a capture.
set link_inputs [get_ports {link_data[*] link_valid link_ctrl}]
set_max_delay 30.0 -ignore_clock_latency -from $link_inputs
set_false_path -hold -from $link_inputs

# SPI inputs, held by the tester in the same way
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_max_delay 30.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# Outputs are checked for hold against the capture pulse at the pin. The
# clock outputs carry core_clk through the returned clock gate and the panel
# clock mux.
set_output_delay -clock core_clk -max 0.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# Transition patterns strobe no output between the pulses, and stuck-at
# patterns strobe before the capture pulse, so no output has a setup check.
# make check-capture-patterns fails a transition set that strobes one. The
# scan outputs on pnl_data[7:0] are strobed in the unload, which the shift
# mode times.
set_false_path -setup -to [get_ports {pnl_data[*] pnl_hs pnl_vs pnl_de}]

# Link credit and SPI data outputs, not strobed in the same way
set_false_path -setup -to [get_ports {link_credit spi_miso}]

# The returned clock and the divider register reach the board in test mode
# and are strobed, if at all, before the capture pulse.
set_false_path -setup -to [get_ports {link_rclk pnl_clk}]
