# ----------------------------------------------------------------------------
# illegal_macro.tcl   One SRAM turned and moved onto another
# ----------------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros moved fixed
$moved setPlacementStatus PLACED
$moved setOrient R90
$moved setLocation {*}[$fixed getLocation]
