# ----------------------------------------------------------------------------
# tcon_func.sdc   Functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 11.765 [get_ports core_clk]
set_clock_uncertainty -setup 0.353 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# Panel clock, core_clk / 12. The divider register drives a clock buffer,
# and the clock is defined on the buffer's output because the tree builder
# fails on a generated clock on the divider's own output.
create_generated_clock -name pnl_clk -source [get_ports core_clk] -divide_by 12 \
  [get_pins u_core.u_clock_reset.u_pnl_clk_buf.u_cell/X]
set_clock_uncertainty -setup 4.235 [get_clocks pnl_clk]
set_clock_uncertainty -hold  0.050 [get_clocks pnl_clk]

# The panel clock forwarded on its pad. The panel budget counts from the
# clock at this pin.
create_generated_clock -name pnl_clk_pin -source [get_pins u_core.u_clock_reset.u_pnl_clk_buf.u_cell/X] \
  -master_clock pnl_clk -divide_by 1 -combinational [get_ports pnl_clk]
set_clock_uncertainty -setup 4.235 [get_clocks pnl_clk_pin]
set_clock_uncertainty -hold  0.050 [get_clocks pnl_clk_pin]

# ============================================================================
# Link clock
# ============================================================================

# Timed at 87.5 MHz, which covers the 80 MHz nominal rate
create_clock -name link_clk -period 11.429 [get_ports link_clk]
set_clock_uncertainty -setup 0.343 [get_clocks link_clk]
set_clock_uncertainty -hold  0.050 [get_clocks link_clk]

# Returned clock, through the clock gate beside the credit register
create_generated_clock -name link_rclk -source [get_ports link_clk] \
  -master_clock link_clk -divide_by 1 -combinational [get_ports link_rclk]
set_clock_uncertainty -setup 0.343 [get_clocks link_rclk]
set_clock_uncertainty -hold  0.050 [get_clocks link_rclk]

# ============================================================================
# SPI clock
# ============================================================================

create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.000 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.050 [get_clocks spi_sclk]

# ============================================================================
# Mode
# ============================================================================

# Test pins are static outside test, so scan muxes, clock muxes and
# reset bypasses select their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# No BIST run, so the macros see only functional access. The bist mode
# times the BIST paths.
set_case_analysis 0 [get_pins u_core.u_mbist.bist_active*/Q]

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
# Link interface
# ============================================================================

set link_inputs [get_ports {link_data[*] link_valid link_ctrl}]
set_input_delay -clock link_clk -max 8.1 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs

set_output_delay -clock link_rclk -max 8.1 [get_ports link_credit]
set_output_delay -clock link_rclk -min 0.0 [get_ports link_credit]

# ============================================================================
# Panel interface
# ============================================================================

set panel_outputs [get_ports {pnl_data[*] pnl_hs pnl_vs pnl_de}]
set_output_delay -clock pnl_clk_pin -max 60.0 $panel_outputs
set_output_delay -clock pnl_clk_pin -min 0.0  $panel_outputs

# ============================================================================
# SPI interface
# ============================================================================

set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 45.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0  $spi_inputs

set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ============================================================================
# Reset
# ============================================================================

# rst_n is asynchronous to every clock. It clears the reset synchronizers
# of the core and link domains and, directly, the SPI registers, which see
# no clock for 100 ns around its release. Half of that bounds it.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings
# ============================================================================

# Core and link clocks are asynchronous. Gray pointers, the grant count and
# the soft reset requests cross through synchronizers, and FIFO entries are
# held until the write pointer has crossed. One link period bounds the skew
# between the bits of a Gray word and keeps held data ahead of its pointer.
set_max_delay 11.429 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 11.429 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Core and SPI clocks are asynchronous. The request and acknowledge toggles
# cross through synchronizers, with address and data held behind them.
# One core period keeps the held words ahead of their toggle.
set_max_delay 11.765 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 11.765 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
