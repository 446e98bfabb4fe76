# ------------------------------------------------------------------
# tcon_top_3_0.base.toml   Release 3.0 design, views and goals
# ------------------------------------------------------------------

# Judges release 3.0's layout, which make builds from release 2.0's RTL
# with the revision and clock gating patches into build/release_3_0/src

include = "signoff/tcon_top.common.toml"
name    = "tcon_top_3_0"
design  = "build/release_3_0/src/design.json"

# The layout folder; a trial is judged with -D release=FOLDER
[vars]
release = "build/flow_3_0"

[files]
synth = "build/release_3_0/synth/tcon_top.v"
def   = "$release/6_final.def"
gds   = "$release/6_final.gds"

# ------------------------------------------------------------------
# Targets of release 3.0 in every workload
# ------------------------------------------------------------------

# Release 2.0's outline: a core of 2,436.48 x 2,434.32 um in a die of
# 3,150 x 3,150 um
[[goal]]
figure = "die_area_um2"
max    = 9922500

[[goal]]
figure = "ir_drop_pct"
max    = 1.2
