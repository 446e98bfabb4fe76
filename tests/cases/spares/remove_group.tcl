# ----------------------------------------------------------------------------
# remove_group.tcl   The spare group that alone serves some logic removed
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Group centres
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
set centres {}
dict for {group cells} $members {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# The logic cell whose second-nearest group is farthest loses its nearest
set victim ""
set victim_distance -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} continue
  if {[string match spare_g* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set first  ""
  set second ""
  foreach centre $centres {
    lassign $centre group cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$first eq "" || $distance < [lindex $first 1]} {
      set second $first
      set first [list $group $distance]
    } elseif {$second eq "" || $distance < [lindex $second 1]} {
      set second [list $group $distance]
    }
  }
  if {[lindex $second 1] > $victim_distance} {
    set victim [lindex $first 0]
    set victim_distance [lindex $second 1]
  }
}

# Kept cells and nets refuse edits, so their flags are cleared first
set nets {}
foreach inst [dict get $members $victim] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst [dict get $members $victim] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts [format "planted: group %s removed, its logic now %.0f um from the next group" $victim [expr {$victim_distance / 1000.0}]]
