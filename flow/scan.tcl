# ----------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching by placement
# ----------------------------------------------------------------------------

# Scan twins of the synthesized flops
array set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Synchronizer stages stay plain flops, so that no chain ends on one
set ::scan_skip {\.(sync|release)_stage[0-9]}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Net on the core side of a signal pad
proc scan_pad_net {wrapper pin} {
  set pad [[ord::get_db_block] findInst $wrapper.u_pad]
  if {$pad eq "NULL"} {
    error "scan: no pad cell $wrapper.u_pad"
  }
  return [[$pad findITerm $pin] getNet]
}

# Root of a register's clock tree: the net where the trace back through
# buffers, inverters and clock gates stops, at a clock mux, a pad or a divider
proc scan_clock_root {clock_net} {
  set net $clock_net
  while {true} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Output net of a pin, made if the pin drives nothing yet
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Register whose data input the pad's core-side net reaches through buffers
proc scan_capture_flop {wrapper scan_cells} {
  set queue [list [scan_pad_net $wrapper p2c]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {$cell in $scan_cells && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $cell] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Flop swap, after the floorplan
# ----------------------------------------------------------------------------

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_enable [scan_pad_net u_pad_scan_en p2c]

  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![info exists ::scan_twin($cell)]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $::scan_skip $name]} {
      incr skipped
      continue
    }

    # Same name and nets on the scan twin
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $::scan_twin($cell)] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $skipped synchronizer stages kept"
}

# ----------------------------------------------------------------------------
# Chain stitching, after global placement
# ----------------------------------------------------------------------------

# The flops are listed by clock tree, and each tree's flops by bands of
# height, each band in a serpentine. The list is cut into chains of equal
# length, so chains change clock tree only where the list does. The largest
# tree is split between the others, so that every change of tree is one
# that the constraints bound (core to link, core to SPI) or a synchronous one
# (core to panel).
proc scan_stitch_chains {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set dbu    [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)

  # Scan flops by clock tree. Placement may have buffered scan_en, so the
  # flops are found by their cells.
  set scan_cells [lmap {cell twin} [array get ::scan_twin] {set twin}]
  array set tree_flops {}
  set total 0
  foreach flop [$block getInsts] {
    if {[lsearch -exact $scan_cells [[$flop getMaster] getName]] < 0} {
      continue
    }
    set box  [$flop getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set root [scan_clock_root [[$flop findITerm CLK] getNet]]
    lappend tree_flops($root) [list $flop $x $y]
    incr total
  }

  # Trees from west to east, by mean x
  set trees {}
  foreach root [array names tree_flops] {
    set sum 0.0
    foreach item $tree_flops($root) {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    lappend trees [list $root [expr {$sum / [llength $tree_flops($root)]}]]
  }
  set trees [lmap tree [lsort -real -index 1 $trees] {lindex $tree 0}]

  # Every chain starts on a link capture register. Where another tree lies
  # west of the link tree, a chain would pass from the link tree to one that
  # the constraints do not bound to it, so SCAN_LINK_TREE_FIRST puts the
  # link tree at the head of the list.
  if {$::env(SCAN_LINK_TREE_FIRST)} {
    set link_root [scan_clock_root [[[scan_capture_flop u_pad_link_data_0 $scan_cells] findITerm CLK] getNet]]
    set trees [concat [list $link_root] [lsearch -all -inline -not -exact $trees $link_root]]
  }

  # Bands and serpentines
  foreach root $trees {
    set flops [lsort -real -index 2 $tree_flops($root)]
    set count [llength $flops]
    set bands [expr {max(1, round(double($chains) * $count / $total))}]
    set tree_bands($root) {}
    puts "scan: clock tree $root, $count flops in $bands bands"
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
      set xs [lmap item $members {lindex $item 1}]
      set ys [lmap item $members {lindex $item 2}]
      set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
      set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      set bottom [tcl::mathfunc::min {*}$ys]
      set sweeps [expr {max(1, round(sqrt([llength $members] * $height / $width)))}]
      set keyed {}
      foreach item $members {
        lassign $item flop x y
        set sweep [expr {min($sweeps - 1, int(($y - $bottom) / $height * $sweeps))}]
        lappend keyed [list $flop $sweep [expr {$sweep % 2 ? -$x : $x}] $y]
      }
      lappend tree_bands($root) [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        list [lindex $item 0] $root [lindex $item 3]
      }]
    }
  }

  # The largest tree between the others
  set hub    [lindex [lsort -integer -decreasing -index 1 [lmap root $trees {list $root [llength $tree_flops($root)]}]] 0 0]
  set others [lsearch -all -inline -not -exact $trees $hub]
  set parts  [expr {max(1, [llength $others] - 1)}]
  set order  {}
  set hub_bands [llength $tree_bands($hub)]
  for {set part 0} {$part < $parts} {incr part} {
    if {$part < [llength $others]} {
      set order [concat $order {*}$tree_bands([lindex $others $part])]
    }
    set first [expr {$part * $hub_bands / $parts}]
    set last  [expr {($part + 1) * $hub_bands / $parts - 1}]
    set order [concat $order {*}[lrange $tree_bands($hub) $first $last]]
  }
  foreach root [lrange $others $parts end] {
    set order [concat $order {*}$tree_bands($root)]
  }

  # With SCAN_OBSERVE_LAST the observe registers, whose clock runs in test
  # mode alone, close the chains. A register of another clock then never
  # follows one, so no scan data pin is launched by a register that a mode
  # leaves without a clock. Each bank's group closes the piece that ends
  # nearest to it, and that piece is shorter by the group, so that the
  # chains stay equal and no group is led across the die.
  set groups {}
  if {$::env(SCAN_OBSERVE_LAST)} {
    array set group_flops {}
    foreach item $order {
      set name [[lindex $item 0] getName]
      if {[regexp {g_bank\\?\[([0-9]+)\\?\]\.u_bank\.g_observe\.observe_q} $name -> bank]} {
        lappend group_flops($bank) [list $name $item]
      }
    }
    set order [lmap item $order {
      expr {[string match *g_observe.observe_q* [[lindex $item 0] getName]] ? [continue] : $item}}]
    foreach bank [lsort -integer [array names group_flops]] {
      set members [lmap entry [lsort -dictionary -index 0 $group_flops($bank)] {lindex $entry 1}]
      set sx 0.0
      set sy 0.0
      foreach item $members {
        set box [[lindex $item 0] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      lappend groups [list $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
  }
  set cut [llength $order]

  # Piece ends on an equal cut, then each group to the nearest free end
  set piece_group {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend piece_group {}
  }
  foreach group $groups {
    lassign $group members gx gy
    set best -1
    set best_distance 1e12
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {[llength [lindex $piece_group $chain]]} continue
      set box [[lindex $order [expr {($chain + 1) * $cut / $chains - 1}] 0] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $gx) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $gy)}]
      if {$distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    lset piece_group $best $members
  }
  if {[llength $groups]} {
    puts "scan: [expr {$total - $cut}] observe registers close the chains, one bank's group on each of [llength $groups] pieces"
  }

  # Chain n starts at link_data[n], and lower pads take the pieces that
  # start lower
  set pads {}
  set pieces {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pad [$block findInst u_pad_link_data_$chain.u_pad]
    lappend pads [list $chain [[$pad getBBox] yMin]]
    set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains - [llength [lindex $piece_group $chain]]}]
    set piece [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # A bank capture register has no clock in capture, so the nearest other
    # register of the piece goes last, ahead of the observe group
    if {[llength [lindex $piece_group $chain]]} {
      for {set index [expr {[llength $piece] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *u_bank.rdata* [[lindex $piece $index 0] getName]]} break
      }
      if {$index >= 0 && $index < [llength $piece] - 1} {
        set last [lindex $piece $index]
        set piece [concat [lreplace $piece $index $index] [list $last]]
      }
    }
    lappend pieces [list [concat $piece [lindex $piece_group $chain]] [lindex $piece 0 2]]
  }
  foreach pad [lsort -integer -index 1 $pads] piece [lsort -real -index 1 $pieces] {
    set chain_flops([lindex $pad 0]) [lindex $piece 0]
  }

  # Each chain starts on the register that captures its pad. Its scan-data
  # path then has the clock and the length of the functional one, and keeps
  # to the link input budget in the functional mode, where a register of
  # another clock tree could not.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [scan_capture_flop u_pad_link_data_$chain $scan_cells]
    if {$head eq "NULL"} {
      error "scan: no register captures link_data\[$chain\]"
    }
    for {set other 0} {$other < $chains} {incr other} {
      set chain_flops($other) [lsearch -all -inline -not -index 0 $chain_flops($other) $head]
    }
    set root [scan_clock_root [[$head findITerm CLK] getNet]]
    set chain_flops($chain) [linsert $chain_flops($chain) 0 [list $head $root 0]]
  }

  # Scan-out muxes
  foreach inst [$block getInsts] {
    if {[regexp {(^|\.)u_scan_out_mux_([0-9]+)\.} [$inst getName] -> _ chain]} {
      set scan_out($chain) $inst
    }
  }

  set core        [$block getCoreArea]
  set scan_buffer [$db findMaster $::env(SCAN_BUFFER_CELL)]
  set tie_high    [$db findMaster $::env(SCAN_TIE_HIGH_CELL)]
  set lockup      [$db findMaster $::env(SCAN_LOCKUP_CELL)]
  set lockups     0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists scan_out($chain)]} {
      error "scan: no scan-out mux u_scan_out_mux_$chain"
    }

    # A buffer at the pad takes the scan input, so that the chain's first hop
    # loads the link capture path with one pin only. Its net takes another
    # name than the buffer, because a netlist may not give both one name.
    set pad    [$block findInst u_pad_link_data_$chain.u_pad]
    set buffer [odb::dbInst_create $block $scan_buffer scan_in_$chain]
    set scan_in_net [odb::dbNet_create $block scan_in_${chain}_net]
    [$buffer findITerm A] connect [scan_pad_net u_pad_link_data_$chain p2c]
    [$buffer findITerm X] connect $scan_in_net
    set pin [[$pad findITerm p2c] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]

    set previous_net  $scan_in_net
    set previous_flop NULL
    set previous_root ""
    set length 0
    foreach item $chain_flops($chain) {
      lassign $item flop root

      # A lockup latch, open while the launching clock is low, where the
      # chain passes from one clock tree to another. It is placed at the
      # capturing flop, so that the hop into the new tree is short.
      if {$previous_flop ne "NULL" && $root ne $previous_root} {
        set name      scan_lockup_${chain}_$lockups
        set latch     [odb::dbInst_create $block $lockup $name]
        set tie       [odb::dbInst_create $block $tie_high ${name}_tie]
        set tie_net   [odb::dbNet_create $block ${name}_reset_n]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$tie   findITerm L_HI]    connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D]       connect $previous_net
        [$latch findITerm GATE_N]  connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm Q]       connect $latch_net
        lassign [$flop getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set previous_net $latch_net
        incr lockups
      }

      [$flop findITerm SCD] connect $previous_net
      set previous_net  [scan_output_net [$flop findITerm Q] scan_${chain}_$length]
      set previous_flop $flop
      set previous_root $root
      incr length
    }

    # Chain end on input 1 of the scan-out mux, in place of its tie
    set end [$scan_out($chain) findITerm A1]
    set tie_net [$end getNet]
    $end disconnect
    $end connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain, $length flops, from u_pad_link_data_$chain to [$scan_out($chain) getName]"
  }
  puts "scan: $lockups lockup latches"
}
