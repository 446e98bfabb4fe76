# ----------------------------------------------------------------------------
# clock_trunk.tcl   Planned core_clk trunk and link capture group
# ----------------------------------------------------------------------------

# ============================================================================
# Geometry
# ============================================================================

proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Macro outlines with their halo, in DBU
proc macro_keepouts {} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set halo_x [expr {round($halo_x * [dbu])}]
  set halo_y [expr {round($halo_y * [dbu])}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  return $boxes
}

# Nearest point to (x, y) that lies in the core and outside every macro
# keep-out, so that a clock cell put there is legalized in its own place
proc free_point {x y} {
  set core   [[ord::get_db_block] getCoreArea]
  set margin [expr {round(5 * [dbu])}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set moved 0
    foreach box $::trunk_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
      set best ""
      foreach move $moves {
        set cost [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $move
          set best_cost $cost
        }
      }
      lassign $best x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# The place of a clock cell: with CLOCK_TRUNK_WIRES the nearest of the
# points reached by moving along one axis to just outside a keep-out.
# Moved from keep-out to keep-out instead, a trunk node planned inside
# bank 2 came to rest 1.2 mm away below bank 0.
proc clock_point {x y} {
  if {$::env(CLOCK_TRUNK_WIRES)} {
    set point [nearest_free_point $x $y]
    if {$point ne ""} {
      return $point
    }
  }
  return [free_point $x $y]
}

proc nearest_free_point {x y} {
  set core   [[ord::get_db_block] getCoreArea]
  set margin [expr {round(5 * [dbu])}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set candidates [list [list $x $y]]
  foreach box $::trunk_keepouts {
    lassign $box x0 y0 x1 y1
    lappend candidates [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                       [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx < [$core xMin] + $margin || $cx > [$core xMax] - $margin ||
        $cy < [$core yMin] + $margin || $cy > [$core yMax] - $margin} continue
    set free 1
    foreach box $::trunk_keepouts {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set cost [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# ============================================================================
# Link capture group
# ============================================================================

# First register behind an input pad, through the buffers of repair
proc capture_register {pad} {
  set pin [get_pins $pad/p2c]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==input]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        return [get_full_name $cell]
      }
    }
    set pin ""
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set outputs [get_pins -of_objects $cell -filter direction==output]
      if {[llength $outputs] == 1} {
        set pin $outputs
        break
      }
    }
    if {$pin eq ""} break
  }
  error "clock_trunk: no register behind $pad"
}

# The registers that capture the link inputs, the credit register and the
# returned clock gate go to the core edge in front of their pads, and the
# link clock mux in front of the link_clk pad, so that the link tree starts
# at its pad and its first leaves are short. Each cell is placed at its
# pad's height, and detailed placement then packs them along the edge.
proc place_link_group {credit_flop rclk_gate} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match u_pad_link_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      lappend pads [$inst getName]
    }
  }
  foreach pad [lsort $pads] {
    if {$pad eq "u_pad_link_clk.u_pad"} continue
    set flop [$block findInst [capture_register $pad]]
    set pad_box [[[$block findInst $pad] findITerm p2c] getBBox]
    $flop setLocation [$core xMin] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    $flop setPlacementStatus PLACED
    incr moved
  }
  set pad_box [[[$block findInst u_pad_link_credit.u_pad] findITerm c2p] getBBox]
  set credit_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  $credit_flop setLocation [$core xMin] $credit_y
  $credit_flop setPlacementStatus PLACED
  $rclk_gate setLocation [$core xMin] [expr {$credit_y + [[$credit_flop getMaster] getHeight]}]
  $rclk_gate setPlacementStatus PLACED

  puts "clock_trunk: $moved link capture registers, the credit register and the returned clock gate at the west core edge"
}

# The link clock mux takes link_clk from its pad on the west edge, and in
# test mode the scan clock from the core_clk pad on the north edge, some
# 3 mm apart. It is placed where the two ways from the pads are equally
# long, so that the scan clock reaches the link registers in shift about
# when link_clk does in the functional mode, and each way gets a buffer at
# its pad end: the link pad's own buffer here, the core tree's at its tap.
proc place_link_mux {} {
  set ::trunk_keepouts [macro_keepouts]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set mux   [$block findInst u_core.u_clock_reset.u_link_clk_mux.u_cell]
  set link_box [[[$block findInst u_pad_link_clk.u_pad] findITerm p2c] getBBox]
  set core_box [[[$block findInst u_pad_core_clk.u_pad] findITerm p2c] getBBox]
  set link_x [$core xMin]
  set link_y [expr {([$link_box yMin] + [$link_box yMax]) / 2}]
  set core_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
  set core_y [$core yMax]

  # Along the core's west and north edges from the link pad to the core
  # pad, at half the way
  set west  [expr {$core_y - $link_y}]
  set north [expr {$core_x - $link_x}]
  set half  [expr {($west + $north) / 2}]
  set inset [expr {round(60 * [dbu])}]
  if {$half <= $west} {
    set x [expr {$link_x + $inset}]
    set y [expr {min($link_y + $half, $core_y - $inset)}]
  } else {
    set x [expr {$link_x + $half - $west}]
    set y [expr {$core_y - $inset}]
  }
  lassign [free_point $x $y] x y
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  set pad_net [[[$block findInst u_pad_link_clk.u_pad] findITerm p2c] getNet]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [$pad_net getName] \
    -location [list [expr {$link_x / [dbu] + 10}] [expr {$link_y / [dbu]}]] -buffer_name clklink_pad -net_name clklink_pad_net]
  set_dont_touch $buffer
  puts [format "clock_trunk: link clock mux at (%.0f, %.0f) um, %.0f um from each clock pad" \
    [expr {$x / [dbu]}] [expr {$y / [dbu]}] [expr {$half / [dbu]}]]
}

# ============================================================================
# Scan lockup latches
# ============================================================================

# Register that drives a pin, through the buffers of repair
proc driving_register {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      return [get_full_name $cell]
    }
    set pin [lindex [get_pins -of_objects $cell -filter direction==input] 0]
  }
  return ""
}

# The scan stitch puts each lockup latch at the register that captures
# from it, in another clock domain, so that the tree builder ran a branch
# of the launching tree across the core to reach it: seven latches set the
# depth of the link tree. Each latch moves beside the register that
# launches into it, on its own tree, and the shift-only wire goes to the
# capturing register instead.
proc place_lockup_latches {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set launch [driving_register [get_pins [$inst getName]/D]]
    if {$launch eq ""} {
      error "clock_trunk: no register drives [$inst getName]"
    }
    set launch [$block findInst $launch]
    lassign [$launch getLocation] x y
    foreach cell [list $inst [$block findInst [$inst getName]_tie]] {
      $cell setLocation $x [expr {$y + [[$launch getMaster] getHeight]}]
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  puts "clock_trunk: $moved scan lockup latches beside the registers that launch into them"
}

# ============================================================================
# Core clock trunk
# ============================================================================

# Sinks of the core_clk pad net, all but the test inputs of the clock
# muxes, which are tapped from the finished tree
proc trunk_sinks {root_net} {
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *_clk_mux* [$inst getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# Clock gates on the net with at least CLOCK_GATE_TAP_SINKS sinks behind
# them, each with its sinks; smaller gates stay sinks of a tap
proc tap_gates {sinks} {
  set gates {}
  if {$::env(CLOCK_GATE_TAP_SINKS) <= 0} {
    return $gates
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [[$iterm getMTerm] getName] ne "CLK"} continue
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] >= $::env(CLOCK_GATE_TAP_SINKS)} {
      dict set gates [$inst getName] $loads
    }
  }
  return $gates
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks are split into taps by k-means on their places. The first centers
# are spread over the sinks in bands from south to north, each band taken
# from west to east, so that each holds about as many sinks and a run
# repeats exactly.
proc cluster_sinks {sinks count} {
  set points [lmap sink $sinks {iterm_point $sink}]
  set bands [expr {max(1, int(round(sqrt($count))))}]
  set by_y [lsort -integer -index 1 $points]
  set centers {}
  for {set band 0} {$band < $bands} {incr band} {
    set band_count [expr {($count * ($band + 1)) / $bands - ($count * $band) / $bands}]
    set first [expr {([llength $by_y] * $band) / $bands}]
    set last  [expr {([llength $by_y] * ($band + 1)) / $bands - 1}]
    set row [lsort -integer -index 0 [lrange $by_y $first $last]]
    for {set index 0} {$index < $band_count} {incr index} {
      lappend centers [lindex $row [expr {int(($index + 0.5) * [llength $row] / $band_count)}]]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    set sums    [lrepeat $count {0 0 0}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      for {set center 0} {$center < $count} {incr center} {
        lassign [lindex $centers $center] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $center
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
      incr index
    }
    set new_centers {}
    for {set center 0} {$center < $count} {incr center} {
      lassign [lindex $sums $center] sx sy sn
      if {$sn == 0} {
        lappend new_centers [lindex $centers $center]
      } else {
        lappend new_centers [list [expr {round($sx / double($sn))}] [expr {round($sy / double($sn))}]]
      }
    }
    if {$new_centers eq $centers} break
    set centers $new_centers
  }
  set taps {}
  for {set center 0} {$center < $count} {incr center} {
    set tap_sinks [lmap index [lindex $members $center] {lindex $sinks $index}]
    if {[llength $tap_sinks]} {
      lappend taps [list [lindex $centers $center] $tap_sinks]
    }
  }
  return $taps
}

# With CLOCK_TAP_RADIUS (um, Manhattan) a sink farther than that from its
# cluster's centre leaves it, and such sinks form taps of their own, each
# sink joining the first of them, from west to east, whose centre lies
# within the radius. Lone sinks far from a cluster otherwise got trees up
# to 2 ns deep below their tap, to which the balance then delayed every
# other tap (R38).
proc bound_taps {taps} {
  set radius [expr {$::env(CLOCK_TAP_RADIUS) * [dbu]}]
  set kept {}
  set far {}
  foreach tap $taps {
    lassign $tap center tap_sinks
    lassign $center cx cy
    set near [lmap sink $tap_sinks {concat [iterm_point $sink] [list $sink]}]

    # The tap stands at the mean of the sinks that it keeps, which a macro
    # can hide from sinks that saw the cluster's centre, so the test is
    # repeated there
    for {set pass 0} {$pass < 4} {incr pass} {
      set kept_sinks {}
      set moved 0
      foreach entry $near {
        lassign $entry x y sink
        if {abs($x - $cx) + abs($y - $cy) > $radius || [macro_between $sink $x $y $cx $cy]} {
          lappend far $entry
          set moved 1
        } else {
          lappend kept_sinks $entry
        }
      }
      set near $kept_sinks
      if {!$moved || !$::env(CLOCK_TAP_MACROS) || ![llength $near]} break
      lassign [lindex [tap_of $near] 0] cx cy
    }
    set registers [lmap entry $near {expr {[[[[lindex $entry 2] getInst] getMaster] isBlock] ? [continue] : $entry}}]
    if {$::env(CLOCK_TAP_MACROS) ? [llength $registers] : [llength $near]} {
      lappend kept [tap_of $near]
    } else {
      lappend far {*}$near
    }
  }
  set groups {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $far]] {
    lassign $entry x y sink
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set members [lindex $groups $index]
      lassign [lindex [tap_of $members] 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $radius && ![macro_between $sink $x $y $gx $gy]} {
        lset groups $index [concat $members [list $entry]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $entry]
    }
  }
  # A group of macro clock pins alone joins the nearest group with registers
  set register_groups {}
  set pin_groups {}
  if {!$::env(CLOCK_TAP_MACROS)} {
    set register_groups $groups
    set groups {}
  }
  foreach members $groups {
    if {[llength [lmap entry $members {expr {[[[[lindex $entry 2] getInst] getMaster] isBlock] ? [continue] : $entry}}]]} {
      lappend register_groups $members
    } else {
      lappend pin_groups $members
    }
  }
  foreach members $pin_groups {
    lassign [lindex [tap_of $members] 0] px py
    set best ""
    for {set index 0} {$index < [llength $register_groups]} {incr index} {
      lassign [lindex [tap_of [lindex $register_groups $index]] 0] gx gy
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend register_groups $members
    } else {
      lset register_groups $best [concat [lindex $register_groups $best] $members]
    }
  }
  set groups $register_groups
  set extra [lmap members $groups {tap_of $members}]
  puts [format "clock_trunk: %d sinks farther than %.0f um from their cluster's centre%s, in %d taps of their own" \
    [llength $far] $::env(CLOCK_TAP_RADIUS) [expr {$::env(CLOCK_TAP_MACROS) ? " or behind a macro" : ""}] [llength $extra]]
  return [concat $kept $extra]
}

# With CLOCK_TAP_MACROS a macro lies between a register and a tap's centre
# when it overlaps the rectangle that they span. The tree builder leads
# its wires round such a macro: a tap whose registers lay on both sides of
# an overdrive table came 1.2 ns deep against 0.5 ns for the other buffer
# taps, and set the aim of the balance. Macro clock pins stay with their
# cluster, because the balance needs registers at every tap.
proc macro_between {sink x0 y0 x1 y1} {
  if {!$::env(CLOCK_TAP_MACROS) || [[[$sink getInst] getMaster] isBlock]} {
    return 0
  }
  lassign [lsort -integer [list $x0 $x1]] left right
  lassign [lsort -integer [list $y0 $y1]] low high
  foreach inst $::trunk_macros {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $high && [$box yMax] > $low} {
      return 1
    }
  }
  return 0
}

# A tap of sinks given as {x y iterm}: their mean point and the iterms
proc tap_of {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    lassign $entry x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $entries]
  return [list [list [expr {round($sx / double($count))}] [expr {round($sy / double($count))}]] \
    [lmap entry $entries {lindex $entry 2}]]
}

proc new_clock_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [clock_point $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

# One buffer of the trunk: placed at (x, y), driven from net, and driving a
# new net of its own, which it returns
proc trunk_buffer {master name x y net} {
  set inst [new_clock_cell $master $name $x $y]
  [$inst findITerm A] connect $net
  set out [new_clock_net ${name}_net]
  [$inst findITerm X] connect $out
  return $out
}

# Repeaters along the Manhattan way from (x0, y0) to (x1, y1), vertical
# first, at most span apart; returns the net at the far end
# Without CLOCK_TRUNK_WIRES the count of spans is an integer quotient, so a
# wire shorter than two spans gets no repeater
proc trunk_wire {name x0 y0 x1 y1 net} {
  set span [expr {$::env(CLOCK_TRUNK_SPAN) * [dbu]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$::env(CLOCK_TRUNK_WIRES)} {
    set span [expr {double($span)}]
  }
  set steps [expr {int(ceil($length / $span))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_buffer $::env(CLOCK_TRUNK_CELL) ${name}_r$step [expr {round($x)}] [expr {round($y)}] $net]
  }
  return $net
}

# Binary tree over the taps by halving along the longer side, each node a
# trunk buffer at the point where the wire lengths to its two halves are
# equal. Returns the node's point, its wire length to the farthest tap,
# and a script that builds it once its driving net is known.
proc trunk_plan {taps name} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] point sinks gate
    return [list $point 0 [list tap $name $point $sinks $gate]]
  }
  set xs [lmap tap $taps {lindex $tap 0 0}]
  set ys [lmap tap $taps {lindex $tap 0 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [list 0 [expr {$wide ? 0 : 1}]] $taps]
  set half [expr {[llength $sorted] / 2}]
  lassign [trunk_plan [lrange $sorted 0 [expr {$half - 1}]] ${name}0] point0 length0 plan0
  lassign [trunk_plan [lrange $sorted $half end] ${name}1] point1 length1 plan1
  lassign $point0 x0 y0
  lassign $point1 x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set share [expr {min(max(($distance + $length1 - $length0) / 2.0, 0), $distance)}]
  if {$share <= abs($x1 - $x0)} {
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $share}]
    set y $y0
  } else {
    set x $x1
    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($share - abs($x1 - $x0))}]
  }
  set point [list [expr {round($x)}] [expr {round($y)}]]
  set length [expr {max($share + $length0, $distance - $share + $length1)}]
  return [list $point $length [list node $name $point $plan0 $plan1]]
}

# Builds a planned node below the driving net and returns the tap nets
proc trunk_build {plan net} {
  lassign $plan kind name point
  if {$::env(CLOCK_TRUNK_WIRES)} {
    set point [clock_point {*}$point]
  }
  lassign $point x y
  set last [$net getName]
  set driver_point [lindex [dict get $::trunk_points $last] 0]
  lassign $driver_point dx dy
  set net [trunk_wire $name $dx $dy $x $y $net]
  if {$kind eq "tap"} {
    lassign [lrange $plan 3 4] sinks gate
    if {$gate eq ""} {
      set out [trunk_buffer $::env(CLOCK_TAP_CELL) $name $x $y $net]
    } else {
      set out [gate_tap $gate $name $x $y $net]
    }
    foreach sink $sinks {
      $sink disconnect
      if {[[[$sink getInst] getMaster] isBlock]} {
        if {$gate ne ""} {
          error "clock_trunk: macro clock pin [[$sink getInst] getName] behind the gate $gate"
        }
        dict lappend ::tap_macro_pins $name $sink
      } else {
        $sink connect $out
      }
    }
    return [list [$out getName]]
  }
  set out [trunk_buffer $::env(CLOCK_TRUNK_CELL) $name $x $y $net]
  dict set ::trunk_points [$out getName] [list $point]
  return [concat [trunk_build [lindex $plan 3] $out] [trunk_build [lindex $plan 4] $out]]
}

# A trunk from a clock's source pin: a root buffer at root_point,
# repeaters to the top node, and the nodes down to the taps, which share
# out the sinks of the source's net. Returns the tap nets, on which the
# tree builder then works.
proc build_trunk {prefix source root_point} {
  set root_net [$source getNet]
  set sinks [trunk_sinks $root_net]
  set gates [tap_gates $sinks]
  if {[dict size $gates]} {
    set gate_pins [lmap gate [dict keys $gates] {[[ord::get_db_block] findInst $gate] findITerm CLK}]
    set sinks [lmap sink $sinks {expr {$sink in $gate_pins ? [continue] : $sink}}]
  }
  set count [expr {max(2, round([llength $sinks] / double($::env(CLOCK_TAP_SINKS))))}]
  set taps [cluster_sinks $sinks $count]
  if {$::env(CLOCK_TAP_RADIUS) > 0} {
    set taps [bound_taps $taps]
  }
  set taps [lmap tap $taps {concat $tap [list {}]}]

  # A gate with many sinks is copied into taps of its own, one for each
  # cluster of its registers, so that the trunk is balanced to the gates'
  # inputs and a closed gate stops the tree below it too
  dict for {gate loads} $gates {
    set count [expr {max(1, round([llength $loads] / double($::env(CLOCK_TAP_SINKS))))}]
    set gate_taps [cluster_sinks $loads $count]
    if {$::env(CLOCK_TAP_RADIUS) > 0} {
      set gate_taps [bound_taps $gate_taps]
    }
    lappend taps {*}[lmap tap $gate_taps {concat $tap [list $gate]}]
    puts [format "clock_trunk: gate %s with %d sinks in %d taps" $gate [llength $loads] [llength $gate_taps]]
  }
  lassign $root_point root_x root_y
  set root [trunk_buffer $::env(CLOCK_TRUNK_CELL) ${prefix}root $root_x $root_y $root_net]
  dict set ::trunk_points [$root getName] [list $root_point]
  lassign [trunk_plan $taps ${prefix}] top_point top_length plan
  set tap_nets [trunk_build $plan $root]
  foreach gate [dict keys $gates] {
    set inst [[ord::get_db_block] findInst $gate]
    set net [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts [format "clock_trunk: %s %d sinks in %d taps, longest planned way %.0f um below the top node" \
    [$root_net getName] [llength $sinks] [llength $taps] [expr {$top_length / [dbu]}]]
  return $tap_nets
}

# A copy of a clock gate as a tap: placed at (x, y), clocked from net, with
# the gate's enable and test enable, and driving a new net that it returns
proc gate_tap {gate name x y net} {
  set original [[ord::get_db_block] findInst $gate]
  set inst [new_clock_cell [[$original getMaster] getName] $name $x $y]
  [$inst findITerm CLK] connect $net
  foreach pin {GATE SCE} {
    [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
  }
  set out [new_clock_net ${name}_net]
  [$inst findITerm GCLK] connect $out
  dict set ::gate_taps $name $gate
  return $out
}

# Trunk nets on the upper layers at wider spacing, and every trunk cell
# kept from repair
proc fix_trunks {tap_nets} {
  foreach name $::trunk_cells {
    set_dont_touch [get_cells $name]
  }
  set trunk_only [lmap name $::trunk_nets {expr {$name in $tap_nets ? [continue] : $name}}]
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_only]
  create_ndr -name clock_trunk -spacing "*$::env(CLOCK_TRUNK_SPACING)" -width "*1"
  foreach name $trunk_only {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts [format "clock_trunk: %d trunk cells, %d trunk nets on %s" \
    [llength $::trunk_cells] [llength $trunk_only] $::env(CLOCK_TRUNK_LAYERS)]
}

# The core trunk starts at the core edge in front of the core_clk pad, and
# the link trunk beside the link clock mux, which stands in front of its pad
proc build_clock_trunks {} {
  set block [ord::get_db_block]
  set ::trunk_keepouts [macro_keepouts]
  set ::trunk_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set ::trunk_cells {}
  set ::trunk_nets {}
  set ::trunk_points {}
  set ::tap_macro_pins {}
  set ::gate_taps {}

  # The test inputs of the clock muxes hang on the pad's net until each is
  # tapped from the finished tree; left there, their wires across the core
  # would slow the trunk's root.
  set pad_pin [[$block findInst u_pad_core_clk.u_pad] findITerm p2c]
  foreach iterm [[$pad_pin getNet] getITerms] {
    if {[string match *_clk_mux* [[$iterm getInst] getName]]} {
      $iterm disconnect
    }
  }
  set pad_box [$pad_pin getBBox]
  set core [$block getCoreArea]
  set core_point [list [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [expr {[$core yMax] - round(10 * [dbu])}]]
  set core_taps [build_trunk clkcore_ $pad_pin $core_point]

  set mux [$block findInst u_core.u_clock_reset.u_link_clk_mux.u_cell]
  lassign [$mux getLocation] mux_x mux_y
  set link_point [list [expr {$mux_x + round(10 * [dbu])}] $mux_y]
  set link_taps [build_trunk clklink_ [$mux findITerm X] $link_point]

  fix_trunks [concat $core_taps $link_taps]
  return [list $core_taps $link_taps]
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder gave a tap that held SRAM clock pins a tree up to 0.3 ns
# deeper than the others. The SRAM pins are kept off the tap nets while
# the trees are built, and then hang on a buffer of their own at the tap,
# which the balance below delays to the tap's registers.
proc hang_macro_pins {} {
  set block [ord::get_db_block]
  set beside {}
  dict for {tap pins} $::tap_macro_pins {
    set tap_inst [$block findInst $tap]
    set tap_net [[$tap_inst findITerm X] getNet]

    # Where the tree builder gave the tap net its whole fanout, the buffer
    # hangs beside the tap on the tap's input, and the balance counts it
    # with the tap by its name
    set loads [llength [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$::env(CLOCK_TAP_MACROS) && $loads >= $::env(CTS_CLUSTER_SIZE)} {
      set tap_net [[$tap_inst findITerm A] getNet]
      lappend beside $tap
    }
    set first [lindex $pins 0]
    set box [$first getBBox]
    set out [trunk_buffer $::env(CLOCK_TAP_CELL) ${tap}_macro \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $tap_net]
    foreach pin $pins {
      $pin connect $out
    }
    set_dont_touch [get_cells ${tap}_macro]
  }
  puts "clock_trunk: [dict size $::tap_macro_pins] taps' macro clock pins on buffers of their own"
  if {[llength $beside]} {
    puts "clock_trunk: [llength $beside] of them beside their tap: $beside"
  }
}

# ============================================================================
# Balance of the trunk
# ============================================================================

# Late rising arrivals at the clock pins below a tap net, through the tree
# that the tree builder made: the registers' and, apart, each macro's pins
# with the net that drives them
proc tap_sinks {tap_inst} {
  set block [ord::get_db_block]
  set registers {}
  set macros {}
  set frontier [get_pins -of_objects [get_nets -of_objects [tap_pin $tap_inst output]] -filter direction==input]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || [leaf_gate $cell]} {
        set out [get_pins -of_objects $cell -filter direction==output]
        lappend next {*}[get_pins -of_objects [get_nets -of_objects $out] -filter direction==input]
      } elseif {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend macros [get_full_name [get_nets -of_objects $pin]] $pin
      } else {
        # Registers that no clock reaches in this mode, such as those behind
        # a gate that case analysis holds shut, have no arrival
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend registers $arrival
        }
      }
    }
    set frontier $next
  }
  return [list $registers $macros]
}

# Input or output pin of a tap, a trunk buffer or a gate
proc tap_pin {inst direction} {
  set gate [expr {[get_property [get_lib_cells -of_objects [get_cells $inst]] name] eq $::env(CLOCK_GATE_CELL)}]
  set pins [expr {$gate ? {CLK GCLK} : {A X}}]
  return [get_pins $inst/[lindex $pins [expr {$direction eq "input" ? 0 : 1}]]]
}

# A clock gate inside a tap's tree, whose registers count for the tap. The
# returned clock's gate drives a pad and stays a sink.
proc leaf_gate {cell} {
  return [expr {$::env(CLOCK_GATE_TAP_SINKS) > 0
                && [get_property [get_lib_cells -of_objects $cell] name] eq $::env(CLOCK_GATE_CELL)
                && ![string match *u_link_rclk_gate* [get_full_name $cell]]}]
}

# Buffers ahead of the given load pins, beside the first of them
proc delay_pins {pins count} {
  if {$count > 40} {
    error "clock_trunk: $count delay buffers asked ahead of [get_full_name [lindex $pins 0]]"
  }
  set block [ord::get_db_block]
  set first [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
  if {[[$first getMaster] isBlock]} {
    set box [[$first findITerm [get_property [lindex $pins 0] lib_pin_name]] getBBox]
    set location [list [expr {[$box xMin] / [dbu]}] [expr {[$box yMin] / [dbu]}]]
  } else {
    lassign [$first getLocation] x y
    set location [list [expr {$x / [dbu]}] [expr {$y / [dbu]}]]
  }
  set cells [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
  foreach cell $cells {
    unset_dont_touch [get_cells $cell]
  }
  for {set index 0} {$index < $count} {incr index} {
    set name clkdelay_$::trunk_delays
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
    set_dont_touch $buffer
    incr ::trunk_delays
  }
  foreach cell $cells {
    if {[string match clk* $cell]} {
      set_dont_touch [get_cells $cell]
    }
  }
}

# Parasitics that the balance reads: the placement estimate, or with
# CLOCK_BALANCE_ROUTES a global route of the design, kept up to date
# around each round's delay buffers. The placement estimate gives every
# clock wire the clock RC of the platform (2.49 ohm/um), while the trunk
# runs on Metal4 and Metal5 (0.63 and 0.68 ohm/um), so the far ends of the
# trunk read late by up to 0.5 ns and were delayed to wrongly. The layout
# tool's own settings for the route estimate stand in PNR_ROUTE_ESTIMATE.
proc trunk_parasitics {} {
  if {!$::env(CLOCK_BALANCE_ROUTES)} {
    estimate_parasitics -placement
    return
  }
  if {[info exists ::trunk_routed]} {
    global_route -end_incremental
  } else {
    foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
    set ::trunk_routed 1
    if {[info exists ::env(PNR_ROUTE_ESTIMATE)] && $::env(PNR_ROUTE_ESTIMATE) ne ""} {
      source $::env(PNR_ROUTE_ESTIMATE)
    }
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc end_trunk_parasitics {} {
  if {[info exists ::trunk_routed]} {
    global_route -end_incremental
    unset ::trunk_routed
  }
}

# Early parts of a trunk are delayed by buffers to within CLOCK_TAP_BALANCE
# (ns) of its latest tap at the first round, in rounds: first each macro's
# clock pins to the registers of their tap, then from the top node down,
# each node by the least lead of the taps below it, so that whole branches
# are delayed at their root. Counts are rounded down, so that no part
# passes the latest and moves the aim.
proc balance_trunk {prefix tap_nets} {
  set ::trunk_delays [expr {[info exists ::trunk_delays] ? $::trunk_delays : 0}]
  set first_delay $::trunk_delays
  set step 0.12
  for {set round 0} {$round < 4} {incr round} {
    trunk_parasitics
    set middles {}
    set macro_leads {}
    set spread_early 1e9
    set spread_late -1e9
    foreach tap $tap_nets {
      set tap_inst [[[[ord::get_db_block] findNet $tap] getFirstOutput] getInst]
      set tap_name [$tap_inst getName]
      lassign [tap_sinks $tap_name] registers macros
      if {$::env(CLOCK_TAP_MACROS) && [llength [get_cells -quiet ${tap_name}_macro]]} {
        set net [get_full_name [get_nets -of_objects [get_pins ${tap_name}_macro/X]]]
        if {![dict exists $macros $net]} {
          dict set macros $net [get_pins -of_objects [get_nets $net] -filter direction==input]
        }
      }
      set early [tcl::mathfunc::min {*}$registers]
      set late  [tcl::mathfunc::max {*}$registers]
      dict set middles $tap_name [expr {($early + $late) / 2}]
      dict for {net pins} $macros {
        set arrival [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        if {![string is double -strict $arrival] || abs($arrival) > 100} {
          error "clock_trunk: no clock arrival at the macro pins on $net"
        }
        lappend macro_leads [list $pins [expr {($early + $late) / 2 - $arrival}]]
        set early [expr {min($early, $arrival)}]
        set late  [expr {max($late, $arrival)}]
      }
      set spread_early [expr {min($spread_early, $early)}]
      set spread_late  [expr {max($spread_late, $late)}]
      puts [format "clock_trunk: round %d tap %-16s input %.3f ns, registers %.3f to %.3f ns, %d macro nets" $round \
        $tap_name [get_property [tap_pin $tap_name input] arrival_max_rise] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [dict size $macros]]
    }
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $middles]]
    }
    set before $::trunk_delays

    # With CLOCK_MACRO_DELAY_AHEAD the delay goes ahead of the buffer that
    # drives the macro pins, which keeps their slew; a delay cell driving
    # them directly gave three macros' clock pins 0.81 ns of slew
    foreach entry $macro_leads {
      lassign $entry pins lead
      set count [expr {int(floor($lead / $step))}]
      if {$lead > $::env(CLOCK_TAP_BALANCE) && $count > 0} {
        if {$::env(CLOCK_MACRO_DELAY_AHEAD)} {
          set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter direction==output]]
          delay_pins [get_pins [get_full_name $driver]/A] $count
        } else {
          delay_pins $pins $count
        }
      }
    }

    set nodes [lsort -unique [concat [dict keys $middles] [lmap name $::trunk_cells {
      expr {[string match ${prefix}* $name] && ![string match *_r* $name] && ![string match *_macro $name]
            && $name ne "${prefix}root" ? $name : [continue]}}]]]
    set given {}
    foreach node [lsort -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $nodes] {
      set lead 1e9
      set ahead 0.0
      dict for {tap middle} $middles {
        if {[string match ${node}* $tap]} {
          set lead [expr {min($lead, $latest - $middle)}]
        }
      }
      if {$lead > 100} continue
      dict for {other count} $given {
        if {$other ne $node && [string match ${other}* $node]} {
          set ahead [expr {$ahead + $count * $step}]
        }
      }
      set count [expr {int(floor(($lead - $ahead) / $step))}]
      if {$lead - $ahead > $::env(CLOCK_TAP_BALANCE) && $count > 0} {
        delay_pins [tap_pin $node input] $count
        dict set given $node $count
      }
    }
    puts [format "clock_trunk: %s round %d, sinks %.3f to %.3f ns, %d delay buffers added" \
      $prefix $round $spread_early $spread_late [expr {$::trunk_delays - $before}]]
    if {$::trunk_delays == $before} break
  }
  puts "clock_trunk: $prefix [expr {$::trunk_delays - $first_delay}] delay buffers in all"
}

# In shift the scan clock reaches the link registers through the test
# input of their clock mux, tapped from the core tree at the core
# registers' arrival, while in the functional mode the link tree starts at
# its own pad. A link tree shallower than the core tree therefore clocks
# the link capture registers later in shift than in the functional mode,
# by the difference, and the tester's inputs, which the functional input
# window bounds, then miss hold (R10). The link tree is delayed at its root
# to the core tree's mean register arrival, less LINK_TREE_LEAD (ns), which
# keeps the link tree that much ahead for link_rclk in shift. The match
# only delays the link tree.
proc match_trunks {core_taps link_taps link_root} {
  trunk_parasitics
  foreach name {core link} {
    set sum 0.0
    set count 0
    foreach tap [set ${name}_taps] {
      set tap_inst [[[[ord::get_db_block] findNet $tap] getFirstOutput] getInst]
      foreach arrival [lindex [tap_sinks [$tap_inst getName]] 0] {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    set mean($name) [expr {$sum / $count}]
  }
  set before $::trunk_delays
  set step 0.10
  for {set round 0} {$round < 3} {incr round} {
    set gap [expr {$mean(core) - $mean(link) - $::env(LINK_TREE_LEAD)}]
    set count [expr {int(floor($gap / $step + 0.3))}]
    puts [format "clock_trunk: mean register arrival, core %.3f ns, link %.3f ns" $mean(core) $mean(link)]
    if {$gap <= $::env(CLOCK_TAP_BALANCE) || $count <= 0} break
    set was $mean(link)
    delay_pins [get_pins $link_root/A] $count
    trunk_parasitics
    set sum 0.0
    set total 0
    foreach tap $link_taps {
      set tap_inst [[[[ord::get_db_block] findNet $tap] getFirstOutput] getInst]
      foreach arrival [lindex [tap_sinks [$tap_inst getName]] 0] {
        set sum [expr {$sum + $arrival}]
        incr total
      }
    }
    set mean(link) [expr {$sum / $total}]
    set step [expr {max(0.02, ($mean(link) - $was) / $count)}]
  }
  puts "clock_trunk: [expr {$::trunk_delays - $before}] delay buffers at the link tree's root"
}
