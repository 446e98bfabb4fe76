# ------------------------------------------------------------------
# tcon_top_4_0.toml   Sign-off configuration of release 4.0
# ------------------------------------------------------------------

include = "signoff/tcon_top_4_0.base.toml"
name    = "tcon_top_4_0"
design  = "build/release_4_0/src/design.json"

# The kit's main rules and density; the complete deck runs on its own
# (tcon_top_4_0_full_deck.toml)
[decks]
extra_rules = false

# Reset with the oscillator stopped, BIST with failing macros and a line
# run on past its CRC word, for the coverage and mutants checks only
[[extra_bench]]
top       = "tcon_extra_tb"
files     = ["tests/bench/tcon_extra_tb.sv", "build/release_4_0/src/tb/tcon_spi_master.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=clock_stop", "+test=bist_fault", "+test=long_line", "+test=scan_black"]

# BIST is the heavier workload; the window lies inside the March
[power]
workload = "test=bist"
from_ns  = "bist_window_start_ns"
to_ns    = "bist_window_end_ns"

# ------------------------------------------------------------------
# Targets of the whole sign-off
# ------------------------------------------------------------------

# The least slack over every mode and corner, capture among them
[[goal]]
figure = "setup_slack_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "drc_violations"
max    = 0

[[goal]]
figure = "router_violations"
max    = 0

# No more than release 2.0 at BIST (R39: 103.897 mW)
[[goal]]
figure = "power_mw"
max    = 103.897
