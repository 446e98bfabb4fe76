# ----------------------------------------------------------------------------
# spares.tcl   Revision tie pairs and spare cell groups
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/clock_trunk.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ============================================================================
# Revision tie pairs
# ============================================================================

# The four pairs stand in one row at the centre of the register file, each
# tie-high cell abutting its tie-low cell. They are fixed in place, so that
# legalization moves the logic around them and never splits a pair.
set pair_prefix u_core.u_reg_file.u_metal_bit
set pair_cells {}
set missing {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach side {u_tie_high u_tie_low} {
    set inst [$block findInst $pair_prefix$bit.$side]
    if {$inst eq "NULL"} {
      lappend missing $pair_prefix$bit.$side
    } else {
      lappend pair_cells $inst
    }
  }
}
if {[llength $missing]} {
  error "spares: revision tie cells missing: [join $missing {, }]"
}

set sum_x 0.0
set sum_y 0.0
set register_file 0
foreach inst [$block getInsts] {
  if {![string match u_core.u_reg_file.* [$inst getName]] || [string match $pair_prefix* [$inst getName]]} continue
  lassign [cell_centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr register_file
}
set centre_x [expr {$sum_x / $register_file}]
set centre_y [expr {$sum_y / $register_file}]

# Nearest row that holds the whole pair row on its sites
set width 0
foreach inst $pair_cells {
  incr width [[$inst getMaster] getWidth]
}
set best_cost ""
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + $site * round(($centre_x - $width / 2.0 - [$box xMin]) / $site)}]
  if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
  set cost [expr {abs($left + $width / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set best [list $left [$box yMin] [$row getOrient]]
  }
}
if {$best_cost eq ""} {
  error "spares: no row holds the revision tie pairs"
}

lassign $best x y orient
foreach inst $pair_cells {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
puts [format "spares: revision tie pairs at (%.2f, %.2f) um, %.0f um from the centre of %d register file cells" \
  [expr {[lindex $best 0] / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_cost / $dbu}] $register_file]

# ============================================================================
# Standard-cell regions
# ============================================================================

# The frame store banks bound the regions: north of the upper row, south of
# the lower row, the corridors between banks and the codec channel between
# the rows, which reaches the core edges beside them.
set banks {}
foreach inst [$block getInsts] {
  if {[string match *_2048x64_* [[$inst getMaster] getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 6} {
  error "spares: expected 6 frame store banks, found [llength $banks]"
}

set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set upper_top    [$core yMin]
set lower_bottom [$core yMax]
set corridors {}
foreach row {upper lower} {
  set boxes {}
  foreach bank $banks {
    set box [$bank getBBox]
    if {($row eq "upper") == ([$box yMin] > $middle_y)} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend corridors [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
  foreach box $boxes {
    set upper_top    [expr {max($upper_top, [lindex $box 3])}]
    set lower_bottom [expr {min($lower_bottom, [lindex $box 1])}]
  }
}

proc spare_region {point} {
  lassign $point x y
  if {$y >= $::upper_top} {
    return north
  }
  if {$y <= $::lower_bottom} {
    return south
  }
  foreach box $::corridors {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return corridors
    }
  }
  return channel
}

# ============================================================================
# Logic cells
# ============================================================================

# The link capture group is moved to the west core edge in front of its pads
# before the clock trees, so it is counted as a region of its own, at the
# places it will take there.
proc link_credit_register {} {
  set pin [get_pins u_pad_link_credit.u_pad/c2p]
  while {true} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output] 0]
    set cell   [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      return [[ord::get_db_block] findInst [get_full_name $cell]]
    }
    set pin [lindex [get_pins -of_objects $cell -filter direction==input] 0]
  }
}

proc edge_centre {inst y} {
  set master [$inst getMaster]
  set core   [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

set link_places {}
foreach inst [$block getInsts] {
  if {![string match u_pad_link_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
  if {[$inst getName] eq "u_pad_link_clk.u_pad"} continue
  set flop [$block findInst [capture_register [$inst getName]]]
  set pad_box [[$inst findITerm p2c] getBBox]
  dict set link_places [$flop getName] [edge_centre $flop [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
}
set credit_flop [link_credit_register]
set pad_box [[[$block findInst u_pad_link_credit.u_pad] findITerm c2p] getBBox]
set credit_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
dict set link_places [$credit_flop getName] [edge_centre $credit_flop $credit_y]
set rclk_gate [$block findInst u_core.u_clock_reset.u_link_rclk_gate.u_cell]
dict set link_places [$rclk_gate getName] \
  [edge_centre $rclk_gate [expr {$credit_y + [[$credit_flop getMaster] getHeight]}]]

# Every standard cell but fill, decap, antenna diodes, tie cells and spares.
# Global placement leaves some buffers over the macros, and each is counted
# at the nearest point outside the keep-outs, where legalization puts it.
set ::trunk_keepouts [macro_keepouts]
set regions {north channel corridors south link}
foreach region $regions {
  set region_points($region) {}
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} continue
  if {[string match spare_g* [$inst getName]]} continue
  set name [$inst getName]
  if {[dict exists $link_places $name]} {
    set point  [dict get $link_places $name]
    set region link
  } else {
    set point  [free_point {*}[cell_centre $inst]]
    set region [spare_region $point]
  }
  lappend region_points($region) $point
  lappend logic [list $point $region $name]
}
if {[dict size $link_places] != [llength $region_points(link)]} {
  error "spares: [dict size $link_places] cells in the link group, [llength $region_points(link)] found as logic"
}

# ============================================================================
# Groups by region
# ============================================================================

# Shares in proportion to the logic cells, at least one each, the rest by
# the largest remainder. The corridors take one group each instead.
set shared_regions {north channel south link}
set groups $::env(SPARE_GROUPS)
set total 0
foreach region $shared_regions {
  incr total [llength $region_points($region)]
}
set given 0
foreach region $shared_regions {
  set quota($region) [expr {double($groups) * [llength $region_points($region)] / $total}]
  set share($region) [expr {max(1, int($quota($region)))}]
  incr given $share($region)
}
while {$given != $groups} {
  set pick ""
  foreach region $shared_regions {
    set left [expr {$quota($region) - $share($region)}]
    if {$given < $groups && ($pick eq "" || $left > $pick_left)} {
      set pick $region
      set pick_left $left
    } elseif {$given > $groups && $share($region) > 1 && ($pick eq "" || $left < $pick_left)} {
      set pick $region
      set pick_left $left
    }
  }
  incr share($pick) [expr {$given < $groups ? 1 : -1}]
  incr given [expr {$given < $groups ? 1 : -1}]
}

# Centres by k-means on Manhattan distance, each moved at the end onto the
# nearest logic cell of its cluster, so that the group lands in the rows.
# The first centres are spread over the cells in order of x, so that a run
# repeats exactly.
proc spare_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y sum_n
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$sum_n + 1}]]
      lset members $best end+1 $point
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y sum_n
      lappend moved [expr {$sum_n ? [list [expr {round($sum_x / double($sum_n))}] [expr {round($sum_y / double($sum_n))}]] : $centre}]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set placed {}
  foreach centre $centres cluster $members {
    set nearest $centre
    set nearest_distance ""
    foreach point [expr {[llength $cluster] ? $cluster : $points}] {
      set distance [manhattan $point $centre]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    lappend placed $nearest
  }
  return $placed
}

# The corridors hold no logic before repair adds buffers there, so each
# takes one group at its middle
set centres {}
foreach region $shared_regions {
  set points $region_points($region)
  if {![llength $points]} {
    error "spares: no logic cells in the $region region"
  }
  foreach centre [spare_centres $points $share($region)] {
    lappend centres [list $region $centre]
  }
}
foreach box $corridors {
  lappend centres [list corridors [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
    [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]]
}

# More groups at the farthest point until every point is within reach. A
# point is its place and region; the nearest distance of each is returned.
proc add_groups {points reach} {
  set nearest [lrepeat [llength $points] ""]
  set update $::centres
  set added 0
  while {true} {
    set farthest -1
    set farthest_distance -1
    set index 0
    foreach entry $points best $nearest {
      lassign [lindex $entry 0] x y
      foreach centre $update {
        lassign [lindex $centre 1] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      lset nearest $index $best
      if {$best > $farthest_distance} {
        set farthest $index
        set farthest_distance $best
      }
      incr index
    }
    if {$farthest_distance <= $reach} break
    lassign [lindex $points $farthest] point region
    set update [list [list $region $point]]
    lappend ::centres {*}$update
    incr added
  }
  return [list $added $nearest]
}

lassign [add_groups $logic [expr {round($::env(SPARE_REACH) * $dbu)}]] added nearest

# The clock trees and repair add cells later wherever the rows have room,
# such as hold chains at the pads and trunk buffers in the corridors, so
# every point of the rows is held within the final reach as well. The
# points lie 20 um apart on every fifth row, and are held that much closer.
set row_box    [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set step       [expr {round(20 * $dbu)}]
set row_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / $row_height) % 5} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend row_points [list [list $x $y] [spare_region [list $x $y]]]
  }
}
lassign [add_groups $row_points [expr {round($::env(SPARE_REACH_FINAL) * $dbu) - $step}]] added_rows

# Groups are numbered by region, and from west to east in each
set order {}
foreach entry $centres {
  lappend order [list [lsearch -exact $regions [lindex $entry 0]] [lindex $entry 1 0] [lindex $entry 1 1] [lindex $entry 0]]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]

# ============================================================================
# Spare cells
# ============================================================================

# Net that the core registers' clock pins hang on until the trunk is built.
# The spare flip-flops join it, so that they become sinks of the core tree.
set core_clock [[[$block findInst u_pad_core_clk.u_pad] findITerm p2c] getNet]
set core_sinks 0
foreach iterm [$core_clock getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    incr core_sinks
  }
}
if {!$core_sinks} {
  error "spares: the core_clk pad net [$core_clock getName] holds no register clock pins"
}

# The link group's spare flip-flops hang on the link capture registers'
# clock net instead, so that a fix there needs no clock wire of its own
set link_clock [[[$block findInst [capture_register u_pad_link_data_0.u_pad]] findITerm CLK] getNet]

# Cells of one group: the mix of SPARE_GROUP_CELLS, and the tie-low cells
# that hold every input, within the kit's fanout limit of 8
set tie_master [$db findMaster sg13g2_tielo]
set tie_count  $::env(SPARE_INPUT_TIES)
set tie_fanout 8
set mix {}
foreach {cell count} $::env(SPARE_GROUP_CELLS) {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend mix [list $master [regsub {_[0-9]+$} [regsub {^sg13g2_} $cell {}] {}]_$index]
  }
}

set line_width [expr {round(20 * $dbu)}]

set number 0
set flops 0
set spare_cells 0
foreach entry $order {
  lassign $entry -> cx cy region
  set prefix [format spare_g%02d_ $number]
  set cells {}
  foreach item $mix {
    lassign $item master suffix
    lappend cells [odb::dbInst_create $block $master $prefix$suffix]
  }
  set ties {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie_$index]
    set net [odb::dbNet_create $block ${prefix}tie_${index}_net]
    [$tie findITerm L_LO] connect $net
    lappend ties [list $tie $net]
  }

  # Inputs on the ties in equal runs, clocks on the core clock net
  set inputs {}
  foreach inst $cells {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect [expr {$region eq "link" ? $link_clock : $core_clock}]
        incr flops
      } elseif {[$master getName] ne "sg13g2_antennanp"} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] > $tie_count * $tie_fanout} {
    error "spares: [llength $inputs] inputs in a group exceed $tie_count ties of $tie_fanout"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index * $tie_count / [llength $inputs]}] 1]
    incr index
  }

  # A compact block around the centre, which legalization then fits in
  set all [concat $cells [lmap tie $ties {lindex $tie 0}]]
  set lines {{}}
  set used 0
  foreach inst $all {
    if {$used > $line_width} {
      lappend lines {}
      set used 0
    }
    lset lines end end+1 $inst
    incr used [[$inst getMaster] getWidth]
  }
  set y [expr {$cy - [llength $lines] * $row_height / 2}]
  foreach line $lines {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$cx - $width / 2}]
    foreach inst $line {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }

  # Kept from every optimization, but the flip-flops, which the tree
  # builder must be free to clock. The region goes with each cell for the
  # spare-cell file.
  foreach inst $all {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
    odb::dbStringProperty_create $inst spare_region $region
  }
  foreach tie $ties {
    set_dont_touch [get_nets [[lindex $tie 1] getName]]
  }

  lappend group_centres($region) [list $cx $cy]
  incr spare_cells [llength $all]
  incr number
}

# ============================================================================
# Groups clear of the macro keep-outs
# ============================================================================

# The corridors are found between the banks of a row by x alone. Where
# banks stand in columns, that pairs banks of one column and puts groups
# inside a bank, or in a corridor between columns that holds no rows. With
# SPARE_CLEAR_KEEPOUTS such a group moves whole to the nearest place clear
# of every keep-out, so that it legalizes as one block there.
if {$::env(SPARE_CLEAR_KEEPOUTS)} {
  set spare_groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      dict lappend spare_groups $group $inst
    }
  }
  set moved_groups 0
  dict for {group cells} $spare_groups {
    set x0 {}
    foreach inst $cells {
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set blocked 0
    foreach keepout $::trunk_keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
        set blocked 1
      }
    }
    if {!$blocked} continue

    # The keep-outs grow by half the group, so that its centre's free point
    # clears them with the whole group
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set half_x [expr {($x1 - $x0) / 2}]
    set half_y [expr {($y1 - $y0) / 2}]
    set keepouts $::trunk_keepouts
    set ::trunk_keepouts [lmap box $keepouts {
      lassign $box kx0 ky0 kx1 ky1
      list [expr {$kx0 - $half_x}] [expr {$ky0 - $half_y}] [expr {$kx1 + $half_x}] [expr {$ky1 + $half_y}]
    }]
    lassign [free_point {*}$centre] free_x free_y
    set ::trunk_keepouts $keepouts
    set dx [expr {$free_x - [lindex $centre 0]}]
    set dy [expr {$free_y - [lindex $centre 1]}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    puts [format "spares: %s moved %.0f um out of a macro keep-out" $group [expr {(abs($dx) + abs($dy)) / double($dbu)}]]
    incr moved_groups
  }
  puts "spares: $moved_groups groups moved out of macro keep-outs"
}

# ============================================================================
# Report
# ============================================================================

puts [format "spares: %d groups (%d shared out, %d in the corridors, %d added for the logic, %d for the rows), %d cells, %d flip-flops on %s and %s" \
  $number $groups [llength $corridors] $added $added_rows $spare_cells $flops [$core_clock getName] [$link_clock getName]]
puts [format "spares: %-10s %8s %7s %7s %11s" region logic groups cells "worst um"]
set worst_all 0
foreach region $regions {
  set worst 0
  foreach cell $logic best $nearest {
    if {[lindex $cell 1] eq $region && $best > $worst} {
      set worst $best
    }
  }
  set worst_all [expr {max($worst_all, $worst)}]
  set count [expr {[info exists group_centres($region)] ? [llength $group_centres($region)] : 0}]
  puts [format "spares: %-10s %8d %7d %7d %11.1f" $region [llength $region_points($region)] $count \
    [expr {$count * ([llength $mix] + $tie_count)}] [expr {$worst / double($dbu)}]]
}
puts [format "spares: worst distance %.1f um, reach %s um" [expr {$worst_all / double($dbu)}] $::env(SPARE_REACH)]
