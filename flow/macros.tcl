# ----------------------------------------------------------------------------
# macros.tcl   SRAM placement, halos and corridor blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set row_height  3.78
set site_width  0.48

# Instances of one macro, in name order
proc macros_of {cell} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# Outline of a macro in microns
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro by its lower-left corner, x on a site and the pin edge on a row
proc place_sram {inst x pin_edge orientation} {
  lassign [macro_size $inst] width height
  set x [expr {$::core_left + $::site_width * round(($x - $::core_left) / $::site_width)}]
  set pin_edge [expr {$::core_bottom + $::row_height * round(($pin_edge - $::core_bottom) / $::row_height)}]
  set y [expr {$orientation eq "MX" ? $pin_edge - $height : $pin_edge}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set banks       [macros_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
set tables      [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set histogram   [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set line_buffer [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
if {[llength $banks] != 6 || [llength $tables] != 3 || [llength $histogram] != 1 || [llength $line_buffer] != 1} {
  error "macros: expected 6 banks, 3 tables, 1 histogram and 1 line buffer"
}

# ----------------------------------------------------------------------------
# Frame store banks
# ----------------------------------------------------------------------------

# Two rows of three face the codec channel in the middle of the core: banks
# 3 to 5 above it with their pins down, banks 0 to 2 below it mirrored.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_row_width [expr {3 * $bank_width + 2 * $::env(BANK_CORRIDOR)}]
set bank_row_left  [expr {($core_left + $core_right - $bank_row_width) / 2}]
set bank_row_right [expr {$bank_row_left + $bank_row_width}]
set channel_bottom [expr {($core_bottom + $core_top - $::env(CODEC_CHANNEL)) / 2}]
set channel_top    [expr {$channel_bottom + $::env(CODEC_CHANNEL)}]

for {set column 0} {$column < 3} {incr column} {
  set x [expr {$bank_row_left + $column * ($bank_width + $::env(BANK_CORRIDOR))}]
  set lower_box($column) [place_sram [lindex $banks $column] $x $channel_bottom MX]
  set upper_box($column) [place_sram [lindex $banks [expr {$column + 3}]] $x $channel_top R0]
}

# ----------------------------------------------------------------------------
# Histogram
# ----------------------------------------------------------------------------

# At the top edge over bank 5, pins down toward the dimming logic
lassign [macro_size $histogram] histogram_width histogram_height
place_sram $histogram [expr {[lindex $upper_box(2) 2] - $histogram_width}] \
  [expr {$core_top - $histogram_height - $row_height / 2}] R0

# ----------------------------------------------------------------------------
# Overdrive tables and line buffer
# ----------------------------------------------------------------------------

# One row along the south edge, pins up, in the order of the pixel path
# toward the panel pads: tables R, G, B, then the line buffer.
lassign [macro_size [lindex $tables 0]] table_width table_height
lassign [macro_size $line_buffer] buffer_width buffer_height
set table_gap [expr {($bank_row_width - 3 * $table_width - $buffer_width) / 3}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$bank_row_left + $column * ($table_width + $table_gap)}]
  place_sram [lindex $tables $column] $x [expr {$core_bottom + $table_height + $row_height / 2}] MX
}
place_sram $line_buffer [expr {$bank_row_right - $buffer_width}] \
  [expr {$core_bottom + $buffer_height + $row_height / 2}] MX

# ----------------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The corridors between banks carry the pixel buses and the clock. Left open,
# they fill with logic and overflow at their mouths, so only repair buffers
# may go there.
foreach row {lower_box upper_box} {
  for {set column 0} {$column < 2} {incr column} {
    set left  [set ${row}($column)]
    set right [set ${row}([expr {$column + 1}])]
    create_blockage -soft -region [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
}

# The strips between the core edge and the bank rows carry the only
# vertical tracks from the codec channel to the north and south regions
# there. Logic may fill them only partly, because the link FIFO beside the
# channel's west end overflowed the strip's Metal2 at bank 3's corner.
foreach {left right} [list $core_left $bank_row_left $bank_row_right $core_right] {
  create_blockage -region [list $left [lindex $lower_box(0) 1] $right [lindex $upper_box(0) 3]] \
    -max_density $::env(BANK_STRIP_DENSITY)
}

foreach inst [concat $banks $tables $histogram $line_buffer] {
  set box [$inst getBBox]
  puts [format "macros: %-60s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
