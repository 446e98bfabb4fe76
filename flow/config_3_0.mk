# ----------------------------------------------------------------------------
# config_3_0.mk   Release 3.0 netlist, clock gates and extraction
# ----------------------------------------------------------------------------

# Read after config_2_0.mk when RELEASE is 3.0: release 2.0's outline, pad
# ring, macro places and grid, with these settings over them

ifneq ($(origin SYNTH_NETLIST_FILES),command line)
export SYNTH_NETLIST_FILES := build/release_3_0/synth/tcon_top.v
endif
ifneq ($(origin RESULTS_DIR),command line)
export RESULTS_DIR := build/flow_3_0
endif

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Unit gates (108 to 1,197 registers) and the frame store's capture gates
# (64 registers along a bank's 784 um pin edge) are copied into taps of
# their own. The link FIFO's entry gates, 33 registers each inside the
# FIFO, stay sinks of the link taps (specification, section 11.5).
export CLOCK_GATE_TAP_SINKS := 60

# The gated taps come about 0.15 ns deeper than buffer taps, so the balance
# delays the macro clock pins of the others; the delay goes ahead of their
# own buffer, which keeps driving them
export CLOCK_MACRO_DELAY_AHEAD := 1

# The link ports' windows are balanced on extraction that agrees with
# sign-off's (R46), so release 2.0's 0.1 ns split toward hold is dropped
export PORT_SETUP_LEAD := 0.1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The technology's cut resistance, sign-off's corner scaling and no port
# nets (R46)
export EXTRACTION_SETTINGS := flow/extraction_3_0.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare cell that legalization leaves farther than this (um) from its
# group's centre is put back beside the group and legalized again with
# every other cell held (R49)
export SPARE_GATHER := 60
