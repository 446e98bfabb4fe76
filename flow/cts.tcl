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
lassign [$credit_flop getLocation] credit_x credit_y
$rclk_gate setLocation $credit_x [expr {$credit_y + [[$credit_flop getMaster] getHeight]}]
$rclk_gate setPlacementStatus PLACED
detailed_placement
puts "cts: credit register [$credit_flop getName], returned clock gate beside it"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree from the core_clk pad, and one behind each test clock mux, so
# that the link, SPI and panel registers are not balanced into the core
# tree through the mux's test input. The kit's fanout limit of 8 binds
# clock nets too, so leaf clusters hold 8 sinks at most and the long root
# wires from the pads are buffered.
set tree_roots [list u_pad_core_clk.u_pad/p2c \
  u_core.u_clock_reset.u_link_clk_mux.u_cell/X \
  u_core.u_clock_reset.u_spi_clk_mux.u_cell/X \
  u_core.u_clock_reset.u_pnl_clk_mux.u_cell/X]
set tree_nets [lmap pin $tree_roots {get_full_name [get_nets -of_objects [get_pins $pin]]}]
puts "cts: tree roots $tree_nets"

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW)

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

# The tree builder hangs each mux's test input on a leaf of the core tree,
# so in test mode the link, SPI and panel trees came a whole tree late, and
# shift paths between trees missed hold by up to 1.8 ns. Each test input is
# moved up the core tree to the net whose arrival, with the mux and the
# tree behind it, meets the core registers. The functional inputs are
# untouched.
proc tap_test_clock {mux clock} {
  set block  [ord::get_db_block]
  set target [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival $clock]
                    + [get_property [get_pins $mux/A0] arrival_max_rise]}]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y

  set best ""
  set best_cost 1e9
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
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
    set cost [expr {abs([get_property $pin arrival_max_rise] - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  set test_input [[$block findInst $mux] findITerm A1]
  set old [$test_input getNet]
  $test_input disconnect
  $test_input connect $best
  puts [format "cts: %s test input from %s to %s, aiming at %.3f ns" $mux [$old getName] [$best getName] $target]
}

tap_test_clock u_core.u_clock_reset.u_link_clk_mux.u_cell link_clk
tap_test_clock u_core.u_clock_reset.u_spi_clk_mux.u_cell  spi_sclk
tap_test_clock u_core.u_clock_reset.u_pnl_clk_mux.u_cell  pnl_clk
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
