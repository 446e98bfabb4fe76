# ----------------------------------------------------------------------------
# unconnected_supply.tcl   One SRAM's array supply left open
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    break
  }
}
