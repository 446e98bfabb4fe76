# ----------------------------------------------------------------------------
# spares.mk   Spare cell fabric: placement inputs, check and hand-off
# ----------------------------------------------------------------------------

# The spare step reads the link group's selection from the trunk script
PLACE_INPUTS   += flow/spares.tcl flow/clock_trunk.tcl
PLACE_SETTINGS += SPARE_GROUPS SPARE_REACH SPARE_REACH_FINAL SPARE_GROUP_CELLS SPARE_INPUT_TIES

