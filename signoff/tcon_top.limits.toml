# ------------------------------------------------------------------
# tcon_top.limits.toml   Bainbridge-TCON limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# planned 31,000 cells, held to a ceiling of twice that
cells = 62000

# ------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------

# 2% of 1.2 V at 1.25 times the heavier workload, which is 1.6% at the
# workload's own power because static drop scales with current
[limits]
ir_drop_pct = 1.6

# ------------------------------------------------------------------
# Layers and decks
# ------------------------------------------------------------------

# signals on Metal1 to Metal5, TopMetal1 and TopMetal2 for the grid
[routing]
top_layer = "Metal5"

# the chip is filled
[decks]
density = true

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------
# Clocks: setup uncertainty 3% of the period, hold 50 ps
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 11.765
uncertainty_ns = [0.05, 0.353]

# timed at 87.5 MHz, which covers the 80 MHz nominal rate
[[timing.clock]]
name           = "link_clk"
modes          = ["func", "bist"]
period_ns      = 11.429
uncertainty_ns = [0.05, 0.343]

# link clock returned with the credit
[[timing.clock]]
name           = "link_rclk"
modes          = ["func", "bist"]
period_ns      = 11.429
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name           = "spi_sclk"
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

# core_clk divided by 12
[[timing.clock]]
name           = "pnl_clk"
modes          = ["func", "bist"]
period_ns      = 141.18
uncertainty_ns = [0.05, 4.235]

# at-speed scan capture (test_mode 1, scan_en 0): launch and capture
# pulses at the functional periods; optional, because only a release
# with production test patterns times this mode
[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 11.765
uncertainty_ns = [0.05, 0.353]
optional       = true

[[timing.clock]]
name           = "link_clk"
modes          = ["capture"]
period_ns      = 11.429
uncertainty_ns = [0.05, 0.343]
optional       = true

[[timing.clock]]
name           = "link_rclk"
modes          = ["capture"]
period_ns      = 11.429
uncertainty_ns = [0.05, 0.343]
optional       = true

[[timing.clock]]
name           = "spi_sclk"
modes          = ["capture"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]
optional       = true

[[timing.clock]]
name           = "pnl_clk"
modes          = ["capture"]
period_ns      = 141.18
uncertainty_ns = [0.05, 4.235]
optional       = true

# scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Port budgets, against the clock at its pin
# ------------------------------------------------------------------

[[timing.port]]
name     = ["link_data*", "link_valid", "link_ctrl"]
modes    = ["func", "bist"]
input_ns = [1.0, 8.1]
against  = "pin"

[[timing.port]]
name      = "link_credit"
modes     = ["func", "bist"]
output_ns = [0.0, 8.1]
against   = "pin"

[[timing.port]]
name      = ["pnl_data*", "pnl_hs", "pnl_vs", "pnl_de"]
modes     = ["func", "bist"]
output_ns = [0.0, 60.0]
against   = "pin"

[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func", "bist"]
input_ns = [0.0, 45.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "bist"]
output_ns = [0.0, 45.0]
against   = "pin"

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# 240 line bursts of 600 words, with no stall inside a burst
[[goal]]
figure = "bench_frame_link_cycles"
max    = 144000

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 53% starting utilization on the frozen synthesis: core 2,798.88 x
# 2,800.98 um inside a 356 um pad ring, die 3,517 x 3,517 um
[[goal]]
figure = "die_area_um2"
max    = 12369289
