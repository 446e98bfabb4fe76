# ----------------------------------------------------------------------------
# channel_demand.tcl   Track demand against capacity across macro gaps
# ----------------------------------------------------------------------------

# Each gap of CHANNEL_GAPS is a name and the macros on its two sides.
# Lines start with "channel:".

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/corners.tcl

set out $::env(CHANNEL_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design behind the clock tree
# ----------------------------------------------------------------------------

read_corner_libraries
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "channel: FAIL $message"
  exit 1
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set shares {}
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
  dict set shares $layer $share
}
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "global routing left no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# ----------------------------------------------------------------------------
# Obstructions by layer
# ----------------------------------------------------------------------------

# Macro obstructions and pins, and the supply nets' wires and vias, each as
# {layer x0 y0 x1 y1}
proc add_shape {layer x0 y0 x1 y1} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} return
  lappend ::shapes [list [$layer getName] $x0 $y0 $x1 $y1]
}

set shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  foreach box [$master getObstructions] {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    add_shape [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        add_shape [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        foreach shape [$wire getViaBoxes] {
          add_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        add_shape [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

# The logic driver of a net, through the buffers and inverters of repair and
# of the clock trees
proc logic_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net $input
  }
  return [$net getName]
}

# A driver pin named as its bus or module, with indices folded
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return "clock"
  }
  set driver [logic_driver $net]
  regsub -all {\\?\[[0-9]+\\?\]} $driver {[*]} driver
  if {[regexp {^(.*)\.[^.]*\$[^/]*/Q$} $driver -> register]} {
    return "$register registers"
  }
  if {[regexp {^(.*)\.[^.]+/[A-Z_0-9]+$} $driver -> module]} {
    return "$module logic"
  }
  return $driver
}

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------

proc inst_box {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Edges of the gcell grid within a span
proc grid_lines {grid from to} {
  return [lmap line $grid {expr {$line > $from && $line < $to ? $line : [continue]}}]
}

proc columns_over {grid from to} {
  set first [lindex $grid 0]
  foreach line $grid {
    if {$line <= $from} {
      set first $line
    }
  }
  set last [lindex $grid end]
  foreach line [lreverse $grid] {
    if {$line >= $to} {
      set last $line
    }
  }
  return [list $first $last]
}

set summary [open $out/channels.txt w]
foreach {name first second} $::env(CHANNEL_GAPS) {
  lassign [inst_box $first] a_x0 a_y0 a_x1 a_y1
  lassign [inst_box $second] b_x0 b_y0 b_x1 b_y1

  # Side by side: the routes cross lines along the gap on the vertical
  # layers. One above the other: the horizontal layers.
  if {$a_x1 <= $b_x0 || $b_x1 <= $a_x0} {
    set flow VERTICAL
    set gap [lsort -integer [list [expr {max($a_x0, $b_x0)}] [expr {min($a_x1, $b_x1)}]]]
    set along [list [expr {max($a_y0, $b_y0)}] [expr {min($a_y1, $b_y1)}]]
    set lines [grid_lines $grid_y {*}$along]
    set window [columns_over $grid_x {*}$gap]
  } else {
    set flow HORIZONTAL
    set gap [lsort -integer [list [expr {max($a_y0, $b_y0)}] [expr {min($a_y1, $b_y1)}]]]
    set along [list [expr {max($a_x0, $b_x0)}] [expr {min($a_x1, $b_x1)}]]
    set lines [grid_lines $grid_x {*}$along]
    set window [columns_over $grid_y {*}$gap]
  }
  if {[lindex $along 1] <= [lindex $along 0] || ![llength $lines]} {
    fail "$name: $first and $second have no common side"
  }
  lassign $gap gap_0 gap_1
  lassign $window window_0 window_1
  puts [format "channel: %s gap %s um wide from %s to %s um, %s um long, %d gcell lines, %s flow" $name \
    [um [expr {$gap_1 - $gap_0}]] [um $gap_0] [um $gap_1] [um [expr {[lindex $along 1] - [lindex $along 0]}]] \
    [llength $lines] [string tolower $flow]]

  # Shapes over the window along the gap
  set local {}
  foreach shape $::shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$flow eq "VERTICAL"} {
      if {$x1 < $window_0 || $x0 > $window_1 || $y1 < [lindex $along 0] || $y0 > [lindex $along 1]} continue
    } else {
      if {$y1 < $window_0 || $y0 > $window_1 || $x1 < [lindex $along 0] || $x0 > [lindex $along 1]} continue
    }
    lappend local $shape
  }

  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq $flow && [$layer getRoutingLevel] <= 5} {
      lappend layers $layer
    }
  }

  # Guides of every net that crosses the gap's window
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$flow eq "VERTICAL"} {
        if {[$box xMax] <= $window_0 || [$box xMin] >= $window_1} continue
        lassign [list [$box yMin] [$box yMax]] low high
      } else {
        if {[$box yMax] <= $window_0 || [$box yMin] >= $window_1} continue
        lassign [list [$box xMin] [$box xMax]] low high
      }
      dict lappend crossing [$net getName] [list [[$guide getLayer] getName] $low $high]
    }
  }

  set worst_line ""
  set worst_excess -1e9
  foreach line $lines {
    set total_demand 0
    set total_capacity 0
    set text {}
    foreach layer $layers {
      set layer_name [$layer getName]

      # Tracks within the window that no shape on the layer covers, and the
      # share that global routing may use, gcell by gcell as it counts them
      set track_grid [$block findTrackGrid $layer]
      set tracks [expr {$flow eq "VERTICAL" ? [$track_grid getGridX] : [$track_grid getGridY]}]
      set share [expr {[dict exists $shares $layer_name] ? [dict get $shares $layer_name] : 0.0}]
      set cells [expr {$flow eq "VERTICAL" ? $grid_x : $grid_y}]
      set free 0
      set all 0
      set capacity 0
      foreach cell_0 [lrange $cells 0 end-1] cell_1 [lrange $cells 1 end] {
        if {$cell_1 <= $window_0 || $cell_0 >= $window_1} continue
        set cell_free 0
        foreach track $tracks {
          if {$track < $cell_0 || $track >= $cell_1} continue
          incr all
          set covered 0
          foreach shape $local {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer_name} continue
            if {$flow eq "VERTICAL"} {
              if {$track >= $x0 && $track <= $x1 && $line >= $y0 && $line <= $y1} { set covered 1; break }
            } else {
              if {$track >= $y0 && $track <= $y1 && $line >= $x0 && $line <= $x1} { set covered 1; break }
            }
          }
          if {!$covered} {
            incr cell_free
          }
        }
        incr free $cell_free
        incr capacity [expr {int(floor($cell_free * (1.0 - $share) + 1e-9))}]
      }

      set demand 0
      dict for {net_name guides} $crossing {
        foreach guide $guides {
          lassign $guide guide_layer low high
          if {$guide_layer eq $layer_name && $low < $line && $high > $line} {
            incr demand
            break
          }
        }
      }
      incr total_demand $demand
      incr total_capacity $capacity
      lappend text [format "%s %d of %d tracks free, %d for global routing, %d nets" $layer_name $free $all \
        $capacity $demand]
    }
    puts [format "channel: %s line %s um: %s; %d nets on %d tracks" $name [um $line] [join $text ", "] \
      $total_demand $total_capacity]
    puts $summary [format "%s %s %d %d" $name [um $line] $total_demand $total_capacity]
    if {$total_demand - $total_capacity > $worst_excess} {
      set worst_excess [expr {$total_demand - $total_capacity}]
      set worst_line $line
      set worst_text [format "%d nets on %d tracks" $total_demand $total_capacity]
    }
  }

  # Nets across the worst line, by class
  set classes {}
  dict for {net_name guides} $crossing {
    foreach guide $guides {
      lassign $guide guide_layer low high
      if {$low < $worst_line && $high > $worst_line && [lsearch -exact [lmap layer $layers {$layer getName}] $guide_layer] >= 0} {
        dict incr classes [net_class [$block findNet $net_name]]
        break
      }
    }
  }
  puts [format "channel: %s worst line %s um, %s for global routing" $name [um $worst_line] $worst_text]
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "channel: %s class %4d %s" $name $count $class]
  }
}
close $summary
