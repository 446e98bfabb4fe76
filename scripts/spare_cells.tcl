# ----------------------------------------------------------------------------
# spare_cells.tcl   Spare-cell file and check of the spare fabric
# ----------------------------------------------------------------------------

set failures {}
proc fail {item text} {
  lappend ::failures $item
  puts "spare_check: FAIL $item: $text"
}
proc pass {item text} {
  puts "spare_check: PASS $item: $text"
}

# ============================================================================
# Targets
# ============================================================================

# One group's cells, as the specification's table gives them
set group_mix {
  sg13g2_inv_2    2
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_xor2_1   1
  sg13g2_mux2_1   1
  sg13g2_buf_8    1
  sg13g2_dfrbp_1  2
  sg13g2_tiehi    1
  sg13g2_tielo    5
  sg13g2_antennanp 1
}
set group_size  [tcl::mathop::+ {*}[dict values $group_mix]]
set input_ties  4
set tie_fanout  8
set spare_flop  sg13g2_dfrbp_1
set reach_limit  $::env(SPARE_REACH_FINAL)
set spread_limit $::env(SPARE_SPREAD)

# ============================================================================
# Layout
# ============================================================================

set database $::env(SPARE_DATABASE)
if {$database eq "" || ![file exists $database]} {
  puts "spare_check: FAIL no layout database '$database'"
  exit 1
}
puts "spare_check: database $database"
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A planted fault, for the test that this check fails on it
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
  source $::env(SPARE_FAULT)
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Groups
# ============================================================================

set groups  {}
set logic   {}
set centres {}
set regions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} {
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
}
if {![dict size $groups]} {
  fail groups "no spare cells (spare_g*) in the layout"
}

set incomplete 0
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set counts {}
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  set wrong {}
  foreach cell [lsort -unique [concat [dict keys $group_mix] [dict keys $counts]]] {
    set want [expr {[dict exists $group_mix $cell] ? [dict get $group_mix $cell] : 0}]
    set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    if {$want != $have} {
      lappend wrong "$have $cell for $want"
    }
  }
  if {[llength $wrong]} {
    fail groups "group $group holds [join $wrong {, }]"
    incr incomplete
  }

  # Centre and region of each group
  set sum_x 0.0
  set sum_y 0.0
  set region ""
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set property [odb::dbStringProperty_find $inst spare_region]
    if {$property ne "NULL" && [string length [$property getValue]]} {
      set region [$property getValue]
    }
  }
  if {$region eq ""} {
    fail groups "group $group carries no region"
    set region unknown
  }
  dict set centres $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  dict set regions $group $region
}
if {[dict size $groups] && !$incomplete} {
  pass groups "[dict size $groups] groups of $group_size cells in the specification's mix"
}

# Spares that a metal-only change has taken carry the release that used
# them. They are listed, and the rules below hold the rest.
set used {}
foreach group [lsort [dict keys $groups]] {
  foreach inst [dict get $groups $group] {
    set property [odb::dbStringProperty_find $inst spare_used]
    if {$property ne "NULL"} {
      dict set used [$inst getName] [$property getValue]
      lassign [$inst getLocation] x y
      puts [format "spare_check: used %-24s %-16s group %s %-9s (%.2f, %.2f) by %s" [$inst getName] \
        [[$inst getMaster] getName] $group [dict get $regions $group] [microns $x] [microns $y] [$property getValue]]
    }
  }
}
puts "spare_check: figure spare_cells_used [dict size $used]"

# ============================================================================
# Inputs, outputs and keeping
# ============================================================================

# Every spare input hangs on a loaded tie-low cell of its own group, at most
# eight inputs on each, and that net holds spare inputs of the group alone.
# Every other output is open. All but the flip-flops are kept, with the
# tie nets.
set input_count 0
set open_count  0
set kept_count  0
foreach group [lsort [dict keys $groups]] {
  set prefix spare_g${group}_
  set ties {}
  set group_used 0
  foreach inst [dict get $groups $group] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $used [$inst getName]]} {
      incr group_used
      if {$cell ne $spare_flop && ![$inst isDoNotTouch]} {
        fail keep "used spare [$inst getName] is not kept (dont_touch)"
      }
      continue
    }
    if {$cell ne $spare_flop} {
      if {[$inst isDoNotTouch]} {
        incr kept_count
      } else {
        fail keep "[$inst getName] is not kept (dont_touch)"
      }
    }

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]

      if {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
        set bterms [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        if {$cell eq "sg13g2_tielo" && [llength $loads]} {
          dict set ties [$inst getName] [llength $loads]
          if {![$net isDoNotTouch]} {
            fail keep "tie net [$net getName] is not kept (dont_touch)"
          }
          foreach load $loads {
            if {![string match $prefix* [[$load getInst] getName]]} {
              fail inputs "tie [$inst getName] also drives [pin_name $load], which is no spare of group $group"
            }
          }
        } elseif {[llength $loads] || $bterms} {
          fail outputs "[pin_name $iterm] drives [expr {[llength $loads] + $bterms}] loads"
        } else {
          incr open_count
        }
        continue
      }

      if {$cell eq $spare_flop && [$mterm getName] eq "CLK"} continue
      if {$cell eq "sg13g2_antennanp"} {
        if {$net ne "NULL"} {
          fail outputs "[pin_name $iterm] is on [$net getName], and a spare diode stays open"
        } else {
          incr open_count
        }
        continue
      }
      incr input_count
      set driver NULL
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
      if {$driver eq "NULL"} {
        fail inputs "[pin_name $iterm] is undriven"
      } elseif {[[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" ||
                ![string match $prefix* [[$driver getInst] getName]]} {
        fail inputs "[pin_name $iterm] is on [$net getName], driven by [pin_name $driver], not by a tie-low cell of group $group"
      }
    }
  }

  # A used cell may leave a tie without loads
  if {[dict size $ties] > $input_ties || (!$group_used && [dict size $ties] != $input_ties)} {
    fail inputs "group $group ties its inputs to [dict size $ties] tie-low cells, not $input_ties"
  }
  dict for {tie count} $ties {
    if {$count > $tie_fanout} {
      fail inputs "$tie drives $count inputs, above the fanout limit of $tie_fanout"
    }
  }
}
foreach {item text} [list \
    inputs  "$input_count free spare inputs on $input_ties tie-low cells a group or fewer where spares are used, $tie_fanout at most on each" \
    outputs "$open_count spare outputs open" \
    keep    "$kept_count spare cells and their tie nets kept, the flip-flops left free"] {
  if {[dict size $groups] && ![llength [lsearch -all -exact $failures $item]]} {
    pass $item $text
  }
}

# ============================================================================
# Flip-flops: core clock tree, no scan
# ============================================================================

# The clock pin is traced up through buffers, inverters and the functional
# input of a clock mux to its region's clock pad, link_clk in the link group
# and core_clk elsewhere, and must pass at least one tree cell on the way
set flop_count 0
set depths {}
foreach group [lsort [dict keys $groups]] {
  set core_pad [expr {[dict get $regions $group] eq "link" ? "u_pad_link_clk.u_pad" : "u_pad_core_clk.u_pad"}]
  set clock_name [expr {[dict get $regions $group] eq "link" ? "link_clk" : "core_clk"}]
  foreach inst [dict get $groups $group] {
    if {[[$inst getMaster] getName] ne $spare_flop} continue
    incr flop_count
    set name [$inst getName]
    foreach pin {SCD SCE} {
      if {[[$inst getMaster] findMTerm $pin] ne "NULL"} {
        fail scan "$name has a scan pin $pin"
      }
    }

    set net [[$inst findITerm CLK] getNet]
    set depth 0
    set root ""
    while {$net ne "NULL" && $depth < 64} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} break
      set cell [[[$driver getInst] getMaster] getName]
      if {[[$driver getInst] getName] eq $core_pad} {
        set root $core_pad
        break
      }
      if {[regexp {^sg13g2_mux2} $cell] && [string match *_clk_mux.u_cell [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A0] getNet]
        incr depth
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        set root "[pin_name $driver] ($cell)"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr depth
    }
    if {$root ne $core_pad} {
      fail clock "$name/CLK is clocked from [expr {$root eq {} ? {no driver} : $root}], not from the $clock_name tree"
    } elseif {$depth == 0} {
      fail clock "$name/CLK hangs on the $clock_name pad net, with no tree"
    } else {
      lappend depths $depth
    }
  }
}
if {$flop_count && ![llength [lsearch -all -exact $failures clock]]} {
  pass clock "$flop_count spare flip-flops on their region's clock tree, [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] cells below the pad"
}
if {$flop_count && ![llength [lsearch -all -exact $failures scan]]} {
  pass scan "$flop_count spare flip-flops are plain $spare_flop cells whose outputs feed no chain"
}

# ============================================================================
# Spread of each group about its centre
# ============================================================================

# A group that placement moved whole must still lie together after
# legalization, or its centre stands for cells that are not there
set worst_spread 0
set worst_spread_group ""
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $centres $group] cx cy
  set spread 0
  set far_cell ""
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
    if {$distance >= $spread} {
      set spread $distance
      set far_cell [$inst getName]
    }
  }
  set spread_um [microns $spread]
  puts [format "spare_check: spread group %s %-9s %7.1f um at %s" $group [dict get $regions $group] $spread_um $far_cell]
  if {$spread_um > $spread_limit} {
    fail spread [format "group %s %s lies %.1f um from its group's centre, above %s um" $group $far_cell $spread_um $spread_limit]
  }
  if {$worst_spread_group eq "" || $spread > $worst_spread} {
    set worst_spread $spread
    set worst_spread_group $group
  }
}
puts [format "spare_check: figure worst_spread_um %.1f in group %s (limit %s)" [microns $worst_spread] $worst_spread_group $spread_limit]
if {[dict size $groups] && ![llength [lsearch -all -exact $failures spread]]} {
  pass spread [format "every cell within %.1f um of its own group's centre" [microns $worst_spread]]
}

# ============================================================================
# Distance from logic to the nearest group
# ============================================================================

# Logic cells are the standard cells but fill, decap, antenna diodes, tie
# cells and spares; each is counted with the region of its nearest group
set worst 0
set worst_cell ""
set served {}
set region_worst {}
foreach cell $logic {
  lassign $cell x y name
  set best ""
  dict for {group centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  if {$best eq ""} break
  set region [dict get $regions $best_group]
  dict incr served $region
  if {![dict exists $region_worst $region] || $best > [dict get $region_worst $region]} {
    dict set region_worst $region $best
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell $name
  }
}
set worst_um [microns $worst]
puts [format "spare_check: figure worst_distance_um %.1f at %s (limit %s)" $worst_um $worst_cell $reach_limit]
if {![dict size $centres]} {
  fail distance "no spare group to measure from"
} elseif {$worst_um > $reach_limit} {
  fail distance [format "%s lies %.1f um from the nearest group, above %s um" $worst_cell $worst_um $reach_limit]
} else {
  pass distance [format "every one of %d logic cells within %.1f um of a group" [llength $logic] $worst_um]
}

# ============================================================================
# Spare-cell file and summary
# ============================================================================

set file [open $::env(SPARE_FILE) w]
puts $file "instance,cell,group,region,x_um,y_um,used_by"
set cell_count 0
set region_cells  {}
set region_groups {}
foreach group [lsort [dict keys $groups]] {
  dict incr region_groups [dict get $regions $group]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]] {
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%s,%s,%.2f,%.2f,%s" [$inst getName] [[$inst getMaster] getName] $group \
      [dict get $regions $group] [microns $x] [microns $y] \
      [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : ""}]]
    dict incr region_cells [dict get $regions $group]
    incr cell_count
  }
}
close $file

set summary [open $::env(SPARE_SUMMARY) w]
puts $summary [format "%-10s %7s %7s %7s %12s %14s" region groups cells used "logic cells" "worst um"]
set region_order {north channel corridors south link}
foreach region [lsort -command {apply {{a b} {
    expr {[lsearch -exact $::region_order $a] - [lsearch -exact $::region_order $b]}}}} [dict keys $region_cells]] {
  set region_used 0
  foreach name [dict keys $used] {
    if {[regexp {^spare_g([0-9]+)_} $name -> group] && [dict get $regions $group] eq $region} {
      incr region_used
    }
  }
  set line [format "%-10s %7d %7d %7d %12d %14.1f" $region [dict get $region_groups $region] \
    [dict get $region_cells $region] $region_used [expr {[dict exists $served $region] ? [dict get $served $region] : 0}] \
    [expr {[dict exists $region_worst $region] ? [microns [dict get $region_worst $region]] : 0}]]
  puts $summary $line
  puts "spare_check: region $line"
}
puts $summary [format "%-10s %7d %7d %7d %12d %14.1f" total [dict size $groups] $cell_count [dict size $used] [llength $logic] $worst_um]
close $summary
puts "spare_check: figure spare_groups [dict size $groups]"
puts "spare_check: figure spare_cells $cell_count"
puts "spare_check: wrote $::env(SPARE_FILE) and $::env(SPARE_SUMMARY)"

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "spare_check: FAIL ([llength $failures] faults: [lsort -unique $failures])"
  exit 1
}
puts "spare_check: PASS (groups, inputs, outputs, keep, clock, scan, spread, distance)"
