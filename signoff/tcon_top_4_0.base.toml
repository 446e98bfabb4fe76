# ------------------------------------------------------------------
# tcon_top_4_0.base.toml   Release 4.0 design, views, modes and goals
# ------------------------------------------------------------------

# Judges release 4.0's layout, which make builds from release 3.0's RTL
# with the revision and test logic patches into build/release_4_0/src

include = "signoff/tcon_top.common.toml"

# The layout folder; a trial is judged with -D release=FOLDER
[vars]
release = "build/flow_4_0"

[files]
synth = "build/release_4_0/synth/tcon_top.v"
def   = "$release/6_final.def"
gds   = "$release/6_final.gds"

# The kit's recommended TM2.bR with transparent separation: the kit's deck
# shields the space between two wide TopMetal2 lines by the wide line's own
# copy and marks nothing there, as between the core ring's rails
[decks]
own = ["scripts/tm2_wide_space.drc"]

# ------------------------------------------------------------------
# At-speed scan capture
# ------------------------------------------------------------------

[[mode]]
name = "capture"
sdc  = ["constraints/tcon_capture.sdc"]

# The capture SDC bounds the held inputs without a clock, so they show as
# asynchronous inputs to core_clk registers in this mode
[[crossing]]
scheme = "other"
from   = ["link_data", "link_valid", "link_ctrl", "spi_mosi"]
modes  = ["capture"]
reason = "In capture the tester holds every input from the load through both pulses, so none changes near a capture edge."

# ------------------------------------------------------------------
# Targets of release 4.0 in every workload
# ------------------------------------------------------------------

# Release 2.0's outline: a core of 2,436.48 x 2,434.32 um in a die of
# 3,150 x 3,150 um
[[goal]]
figure = "die_area_um2"
max    = 9922500

[[goal]]
figure = "ir_drop_pct"
max    = 1.2
