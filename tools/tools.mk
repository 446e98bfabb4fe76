# ----------------------------------------------------------------------------
# tools.mk   Tool commands used by the project's make targets
# ----------------------------------------------------------------------------

# Simulation
SIM        := poppy sim
SIM_FLAGS  := --threads 2

# Synthesis, layout, equivalence
SYNTH      := gatesyn
PNR        := laypnr
EQUIV      := eqcheck
