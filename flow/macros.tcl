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
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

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

# Site and row nearest to a point, or with "down" the site and row at or
# below it
proc on_grid {x y rounding} {
  if {$rounding eq "down"} {
    set sites [expr {floor(($x - $::core_left) / $::site_width + 1e-6)}]
    set rows  [expr {floor(($y - $::core_bottom) / $::row_height + 1e-6)}]
  } else {
    set sites [expr {round(($x - $::core_left) / $::site_width)}]
    set rows  [expr {round(($y - $::core_bottom) / $::row_height)}]
  }
  return [list [expr {$::core_left + $::site_width * $sites}] [expr {$::core_bottom + $::row_height * $rows}]]
}

# Place a macro by its lower-left corner; the pins lie on the lower edge in
# R0 and on the upper edge in MX
proc place_sram {inst x y orientation} {
  lassign [macro_size $inst] width height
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
lassign [macro_size [lindex $banks 0]] bank_width bank_height

if {$::env(MACRO_ARRANGEMENT) eq "rows"} {

  # --------------------------------------------------------------------------
  # Bank rows across the core
  # --------------------------------------------------------------------------

  # Two rows of three face the codec channel in the middle of the core:
  # banks 3 to 5 above it with their pins down, banks 0 to 2 below it
  # mirrored. Each pin edge goes to the nearest row.
  set bank_row_width [expr {3 * $bank_width + 2 * $::env(BANK_CORRIDOR)}]
  set bank_row_left  [expr {($core_left + $core_right - $bank_row_width) / 2}]
  set bank_row_right [expr {$bank_row_left + $bank_row_width}]
  set channel_bottom [expr {($core_bottom + $core_top - $::env(CODEC_CHANNEL)) / 2}]
  set channel_top    [expr {$channel_bottom + $::env(CODEC_CHANNEL)}]

  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$bank_row_left + $column * ($bank_width + $::env(BANK_CORRIDOR))}]
    lassign [on_grid $x $channel_bottom nearest] left pin_edge
    set lower_box($column) [place_sram [lindex $banks $column] $left [expr {$pin_edge - $bank_height}] MX]
    lassign [on_grid $x $channel_top nearest] left pin_edge
    set upper_box($column) [place_sram [lindex $banks [expr {$column + 3}]] $left $pin_edge R0]
  }

  # Histogram at the top edge over bank 5, pins down toward the dimming logic
  lassign [macro_size $histogram] histogram_width histogram_height
  place_sram $histogram {*}[on_grid [expr {[lindex $upper_box(2) 2] - $histogram_width}] \
    [expr {$core_top - $histogram_height - $row_height / 2}] nearest] R0

  # One row along the south edge, pins up, in the order of the pixel path
  # toward the panel pads: tables R, G, B, then the line buffer.
  lassign [macro_size [lindex $tables 0]] table_width table_height
  lassign [macro_size $line_buffer] buffer_width buffer_height
  set table_gap [expr {($bank_row_width - 3 * $table_width - $buffer_width) / 3}]
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$bank_row_left + $column * ($table_width + $table_gap)}]
    lassign [on_grid $x [expr {$core_bottom + $table_height + $row_height / 2}] nearest] left pin_edge
    place_sram [lindex $tables $column] $left [expr {$pin_edge - $table_height}] MX
  }
  lassign [on_grid [expr {$bank_row_right - $buffer_width}] [expr {$core_bottom + $buffer_height + $row_height / 2}] \
    nearest] left pin_edge
  place_sram $line_buffer $left [expr {$pin_edge - $buffer_height}] MX

  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

  # The corridors between banks carry the pixel buses and the clock. Left
  # open, they fill with logic and overflow at their mouths, so only repair
  # buffers may go there.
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

} else {

  # --------------------------------------------------------------------------
  # Bank columns beside a logic column
  # --------------------------------------------------------------------------

  # Two columns of three against the east core edge. Banks 0 and 1 face the
  # south band, and banks 2 and 3 face banks 4 and 5 across the codec
  # channel. Banks 0 and 1 stand back to back with banks 2 and 3. The north
  # band above them holds rows in front of the north pads, for the core
  # clock trunk's root and the SPI, reset and test logic. Row 1 goes to the
  # first row at or above two halos over row 0, and row 2 to the last row at
  # or below the channel's width over row 1.
  set bank_left [expr {$core_right - 2 * $bank_width - $::env(BANK_CORRIDOR)}]
  set bottom [expr {$core_bottom + $::env(BANK_SOUTH_BAND)}]
  foreach row {0 1 2} orientation {R0 MX R0} {
    if {$row == 1} {
      set bottom [expr {$core_bottom + $row_height * ceil(($bottom - $core_bottom) / $row_height - 1e-6)}]
    }
    for {set column 0} {$column < 2} {incr column} {
      set x [expr {$bank_left + $column * ($bank_width + $::env(BANK_CORRIDOR))}]
      set bank_box($row,$column) [place_sram [lindex $banks [expr {2 * $row + $column}]] \
        {*}[on_grid $x $bottom down] $orientation]
    }
    set top [lindex $bank_box($row,0) 3]
    set bottom [expr {$row == 0 ? $top + 2 * $halo_y : $top + $::env(CODEC_CHANNEL)}]
  }
  if {[lindex $bank_box(1,0) 1] - [lindex $bank_box(0,0) 3] < 2 * $halo_y} {
    error "macros: bank rows 0 and 1 stand closer than their two halos"
  }
  if {[lindex $bank_box(2,0) 3] > $core_top - $::env(NORTH_BAND)} {
    error "macros: the bank rows reach [lindex $bank_box(2,0) 3] um, into the north band"
  }

  # The column west of the banks holds the link logic in front of its pads.
  # Its smaller macros stand against the banks' side of it, stacked from the
  # north band down with their pins down, each over a row band of its own:
  # the histogram, the line buffer and the overdrive tables. The column's
  # south part is left to logic, so that the bank buses from the south band
  # turn north there rather than beside the banks.
  set column_right [expr {$bank_left - 2 * $halo_x - $::env(COLUMN_GAP)}]
  set top [expr {$core_top - $::env(NORTH_BAND)}]
  foreach inst [concat $histogram $line_buffer [lreverse $tables]] {
    lassign [macro_size $inst] width height
    set right $column_right
    if {$inst in $tables} {
      set right [expr {$column_right - $::env(TABLE_CORRIDOR)}]
    }
    set box [place_sram $inst {*}[on_grid [expr {$right - $width}] [expr {$top - $height}] down] R0]
    set top [expr {[lindex $box 1] - $::env(TABLE_GAP)}]
    if {$inst in $tables} {
      set table_box($inst) $box
    }
  }

  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

  # The corridor between the overdrive tables and the banks carries the
  # frame store's buses from the codec channel to the column's south part.
  # Its added width holds no rows, so that placement puts no logic there
  # and the supply grid drops no vias into it.
  if {$::env(TABLE_CORRIDOR) > 0} {
    set boxes [lmap inst $tables {set table_box($inst)}]
    set corridor [list [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $halo_x}] \
                       [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $halo_y}] \
                       [expr {$bank_left - $halo_x}] \
                       [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $halo_y}]]
    lassign [lmap value $corridor {expr {round($value * $dbu)}}] left bottom right upper
    set cut 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= $left || [$row_box xMin] >= $right ||
          [$row_box yMin] >= $upper || [$row_box yMax] <= $bottom} continue
      set site  [$row getSite]
      set pitch [$row getSpacing]
      set name  [$row getName]
      lassign [$row getOrigin] x y
      set count  [$row getSiteCount]
      set orient [$row getOrient]
      set direction [$row getDirection]
      set west [expr {max(0, ($left - $x) / $pitch)}]
      set east_first [expr {($right - $x + $pitch - 1) / $pitch}]
      odb::dbRow_destroy $row
      if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west $pitch
      }
      if {$east_first < $count} {
        odb::dbRow_create $block ${name}_east $site [expr {$x + $east_first * $pitch}] $y $orient $direction \
          [expr {$count - $east_first}] $pitch
      }
      incr cut
    }
    puts [format "macros: table corridor from %.2f to %.2f um, %.2f to %.2f um high, %d rows cut" \
      {*}[lmap value [list $left $right $bottom $upper] {expr {$value / double($dbu)}}] $cut]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach inst [concat $banks $tables $histogram $line_buffer] {
  set box [$inst getBBox]
  puts [format "macros: %-60s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
