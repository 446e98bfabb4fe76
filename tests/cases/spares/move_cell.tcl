# ----------------------------------------------------------------------------
# move_cell.tcl   One cell of spare group 00 moved across the core
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set spare [$block findInst spare_g00_nand2_0]
set core  [$block getCoreArea]

# To the far side of the core's middle, so that it lands well over a
# millimetre from its group on either release
lassign [$spare getLocation] x y
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set new_x [expr {$x < $middle_x ? [$core xMax] - ($x - [$core xMin]) : [$core xMin] + ([$core xMax] - $x)}]
set new_y [expr {$y < $middle_y ? [$core yMax] - ($y - [$core yMin]) : [$core yMin] + ([$core yMax] - $y)}]
$spare setDoNotTouch 0
$spare setLocation $new_x $new_y
$spare setDoNotTouch 1
set dbu [$block getDbUnitsPerMicron]
puts [format "planted: spare_g00_nand2_0 moved from (%.2f, %.2f) to (%.2f, %.2f) um" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
