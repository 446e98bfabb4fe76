# ----------------------------------------------------------------------------
# cts.tcl   Clock trees, timing repair and detailed placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_corner_libraries
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Returned link clock
# ----------------------------------------------------------------------------

# The gate that returns link_rclk sits beside the credit register, so that
# both hang on one leaf of the link tree and their insertion delays cancel
# at the pads.
set rclk_gate [$block findInst u_core.u_clock_reset.u_link_rclk_gate.u_cell]

# Credit register, traced back through repair buffers from the pad
proc credit_register {} {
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
set credit_flop [credit_register]
source $flow_dir/clock_trunk.tcl
place_link_group $credit_flop $rclk_gate
place_lockup_latches
place_link_mux
detailed_placement
puts "cts: credit register [$credit_flop getName], returned clock gate beside it"

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

estimate_parasitics -placement
lassign [build_clock_trunks] core_taps link_taps
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree from the core_clk pad, and one behind each test clock mux, so
# that the link, SPI and panel registers are not balanced into the core
# tree through the mux's test input. The kit's fanout limit of 8 binds
# clock nets too, so leaf clusters hold 8 sinks at most and the long root
# wires from the pads are buffered.
set tree_roots [list u_core.u_clock_reset.u_spi_clk_mux.u_cell/X \
  u_core.u_clock_reset.u_pnl_clk_mux.u_cell/X]
set tree_nets [concat $core_taps $link_taps [lmap pin $tree_roots {get_full_name [get_nets -of_objects [get_pins $pin]]}]]

# Clock gates inside the taps' trees get a tree of their own below them
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [dict exists $::gate_taps [$inst getName]]} continue
  if {[leaf_gate [get_cells [$inst getName]]]} {
    lappend leaf_gates [$inst getName]
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: tree roots $tree_nets"

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -no_insertion_delay

# The credit register and the returned clock gate must share one leaf net.
# Where the tree split them, the gate moves onto the register's leaf.
set credit_leaf [[$credit_flop findITerm CLK] getNet]
set gate_clock  [$rclk_gate findITerm CLK]
if {[$gate_clock getNet] ne $credit_leaf} {
  $gate_clock disconnect
  $gate_clock connect $credit_leaf
  puts "cts: returned clock gate moved onto the leaf [$credit_leaf getName]"
}

set_propagated_clock [all_clocks]
hang_macro_pins
balance_trunk clkcore_ $core_taps
balance_trunk clklink_ $link_taps
match_trunks $core_taps $link_taps clklink_root

# With LINK_CREDIT_DELAY the credit register and the returned clock gate,
# which share their leaf, take that many delay cells together. The link
# tree's balance raised its other port registers, and the credit register
# came 0.503 ns before their mean against the port skew limit of 0.5 ns.
if {$::env(LINK_CREDIT_DELAY) > 0} {
  delay_pins [list [get_pins [$credit_flop getName]/CLK] [get_pins [$rclk_gate getName]/CLK]] $::env(LINK_CREDIT_DELAY)
  puts "cts: $::env(LINK_CREDIT_DELAY) delay cells ahead of the credit register and the returned clock gate"
}
end_trunk_parasitics
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test clock taps
# ----------------------------------------------------------------------------

# Mean arrival at the clock pins of the registers that this clock alone
# reaches. The registers behind a clock mux also count for core_clk, through
# its test input, and are left out of its mean.
proc mean_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lmap other [get_property $pin clocks] {get_property $other full_name}] eq [list $clock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Core tree net whose arrival, less the given offset, comes nearest to the
# target, with a small price on the distance to the mux
proc nearest_tap {mux_x mux_y target offset} {
  set best ""
  set best_cost 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkcore_* [$inst getName]]} continue
    if {[dict exists $::gated_cells [$inst getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_property $clock full_name}]} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / 1000.0}]
    set arrival  [expr {[get_property $pin arrival_max_rise] + $offset}]
    set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $inst $pin]
    }
  }
  return $best
}

# The tree builder hangs each mux's test input on a leaf of the core tree,
# so in test mode the link, SPI and panel trees came a whole tree late, and
# shift paths between trees missed hold by up to 1.8 ns. Each test input is
# moved up the core tree to the net whose arrival, with the mux and the
# tree behind it, meets the core registers. The functional inputs are
# untouched. A buffer at the tap drives the wire to the mux, which may be a
# millimetre long: unbuffered, that wire made the core sinks below the link
# tap 0.3 ns late (R10). The tap is chosen again once the buffer and the
# wire are known.
proc tap_test_clock {mux clock} {
  set block  [ord::get_db_block]
  set target [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival $clock]
                    + [get_property [get_pins $mux/A0] arrival_max_rise]}]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y

  set test_input [[$block findInst $mux] findITerm A1]
  lassign [nearest_tap $mux_x $mux_y $target 0.0] net inst pin
  $test_input connect $net
  set inserted [insert_buffer -buffer_cell $::env(CTS_TAP_BUFFER) -load_pins [get_pins $mux/A1] \
    -buffer_name test_tap_$clock -net_name test_tap_${clock}_net]
  set buffer [$block findInst [get_full_name [get_cells $inserted]]]
  set buffer_input NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set offset [expr {[get_property [get_pins $mux/A1] arrival_max_rise] - [get_property $pin arrival_max_rise]}]

  lassign [nearest_tap $mux_x $mux_y $target $offset] net2 inst2 pin2
  if {$net2 ne $net} {
    $buffer_input disconnect
    $buffer_input connect $net2
    lassign [$inst2 getLocation] x y
    $buffer setLocation $x $y
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "cts: %s test input on %s through %s, aiming at %.3f ns, arriving at %.3f ns" \
    $mux [$net2 getName] [$buffer getName] $target [get_property [get_pins $mux/A1] arrival_max_rise]]
}

# A test clock is never taken from behind a clock gate
set ::gated_cells {}
set frontier [concat [dict keys $::gate_taps] $leaf_gates]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    dict set ::gated_cells $name 1
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
          lappend next [[$load getInst] getName]
        }
      }
    }
  }
  set frontier $next
}

tap_test_clock u_core.u_clock_reset.u_link_clk_mux.u_cell link_clk
tap_test_clock u_core.u_clock_reset.u_spi_clk_mux.u_cell  spi_sclk
tap_test_clock u_core.u_clock_reset.u_pnl_clk_mux.u_cell  pnl_clk
detailed_placement
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
constrain_link_inputs_for_shift
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
balance_port_window link_credit

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack cts
report_clock_skew
report_design_area

write_db  $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
