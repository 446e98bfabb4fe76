# ----------------------------------------------------------------------------
# tcon_bist.sdc   Memory BIST mode constraints
# ----------------------------------------------------------------------------

source [file dirname [info script]]/tcon_func.sdc

# BIST running. The run register holds functional access to the macros off,
# and the BIST broadcast, stages and compares are timed at 85 MHz.
set_case_analysis 1 [get_pins u_core.u_mbist.bist_active*/Q]
