# ----------------------------------------------------------------------------
# tools.mk   Tool commands used by the project's make targets
# ----------------------------------------------------------------------------

# Simulation
SIM        := poppy sim
SIM_FLAGS  := --threads 2

# Lines that the simulator adds after a run's own last line
SIM_REPORT_PREFIX := poppy: 

# Netlists run from X with zero delay: the kit's specify blocks are off
SIM_NETLIST_FLAGS := -nospecify

# Synthesis, layout, equivalence
SYNTH      := gatesyn
PNR        := laypnr
EQUIV      := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_THREADS    ?= 8

# A constraint that fails or names nothing is only a warning to synthesis
SYNTH_SDC_FAILED := \[SDC-002\]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_BATCH  := $(PNR) -exit -no_splash

# Wire estimate from global routes, read where the trunk is balanced on them
export PNR_ROUTE_ESTIMATE := tools/route_estimate.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_SCRIPT     := tools/eqcheck.sh
EQUIV_UNIT_SCRIPT := tools/eqcheck_unit.sh
EQUIV_WALL_S     ?= 1200
