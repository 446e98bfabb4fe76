# ----------------------------------------------------------------------------
# config_4_0.mk   Release 4.0 table corridor and clock trunk balance
# ----------------------------------------------------------------------------

# Read after config_3_0.mk when RELEASE is 4.0: release 3.0's outline, pad
# ring, grid and settings, with these over them

ifneq ($(origin SYNTH_NETLIST_FILES),command line)
export SYNTH_NETLIST_FILES := build/release_4_0/synth/tcon_top.v
endif
ifneq ($(origin RESULTS_DIR),command line)
export RESULTS_DIR := build/flow_4_0
endif

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The corridor between the overdrive tables and the banks was two halos
# wide and carried 124 nets across 104 tracks for global routing at table
# 2's corner. About 270 nets have every pin between the tables' west edge
# and the bank corridor, with pins on both sides of that corner, so the
# corridor's mouth is their only way without a detour round the tables.
# Each micrometre gives 2.64 tracks, and 80.64 um more (168 sites) gives
# about 317, so that the 270 fill 85% of them. Release 4.0's global route
# took 245 nets across its 318 tracks there and ended with no overflow.
export TABLE_CORRIDOR = 80.64

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The core ring's 10 um TopMetal2 rails run side by side along the ring's
# north and south sides, so they stand the kit's recommended 5.0 um apart
# beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um
# (TM2.bR); TopMetal1 has no such rule and keeps 3.0 um
export PDN_RING_SPACINGS = 3.0 5.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The balance read the placement estimate, whose clock RC is about four
# times that of the trunk's Metal4 and Metal5 wires, and the routed taps
# spread 0.48 ns against its 0.14 ns. A global route of the design prices
# each wire by its layer.
export CLOCK_BALANCE_ROUTES = 1

# A register that a macro separates from its tap's centre leaves the tap
export CLOCK_TAP_MACROS     = 1

# The top node, planned inside bank 2, was moved 1.2 mm to below bank 0,
# and its 2.6 mm wire from the root had no repeater
export CLOCK_TRUNK_WIRES    = 1

# The credit register came 0.503 ns before the link port registers' mean
export LINK_CREDIT_DELAY    = 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

export ECO_CAPTURE_SDC_FILES = constraints/tcon_capture.sdc

# Sign-off read 0.06 ns less hold than the stage on the fold paths into the
# observe registers, which the test modes alone time (R59)
export ECO_HOLD_SLACK_MARGIN = 0.16

# The synchronizer bypasses cross clock trees in the test modes, and this
# stage saw their hold 0.18 ns better than sign-off did
export ECO_BYPASS_DELAY = 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The observe registers have no clock in func and bist, nor the bank capture
# registers in capture, so a scan data pin behind either was timed in no mode
export SCAN_OBSERVE_LAST = 1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# In the window from (400, 400) to (1,200, 1,200) um, over the link logic,
# Metal2 came to 24.06% and Metal3 to 24.73% against 25% (R66). The Metal2
# gaps between wires were filled at 14% where 1.0 to 2.5 um wide, because a
# footprint of shape and space needs the space once more. Metal2 and Metal3
# bars and small squares take centred footprints, and Metal3 gets release
# 2.0's square space and bars along its wires.
export FILL_METAL_SPACE   = Metal2 0.42 Metal3 0.42
export FILL_METAL_BARS    = Metal2 1.0 5.0 Metal3 5.0 1.0
export FILL_METAL_CENTRED = Metal2 Metal3
