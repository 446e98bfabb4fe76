# ----------------------------------------------------------------------------
# eco.tcl   Timing repair on the routed and extracted database
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

read_corner_libraries
read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)

# With ECO_SHIFT_SDC_FILES the scan shift mode is repaired beside the
# functional one, as a second mode with a scene at each corner. Every tree
# runs on the scan clock there, and sign-off found hold misses in shift
# alone on a layout that only the functional mode had repaired (R30).
if {[llength $::env(ECO_SHIFT_SDC_FILES)]} {
  foreach sdc $::env(ECO_SHIFT_SDC_FILES) {
    read_sdc -mode shift $sdc
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}

# With ECO_CAPTURE_SDC_FILES the at-speed scan capture mode is repaired as
# well. Its observe registers are clocked through gates that only test_mode
# opens, so no other mode times their inputs, and sign-off found their hold
# 0.18 ns short in capture on a layout repaired in the other modes alone.
if {[llength $::env(ECO_CAPTURE_SDC_FILES)]} {
  foreach sdc $::env(ECO_CAPTURE_SDC_FILES) {
    read_sdc -mode capture $sdc
  }
  set_mode capture
  set_propagated_clock [all_clocks]
  define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
  define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
  set_mode func
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routed wires, by the flow's own extraction or by the settings that
# EXTRACTION_SETTINGS names
proc extract_routed {} {
  if {$::env(EXTRACTION_SETTINGS) eq ""} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    set extraction_dir $::env(RESULTS_DIR)/extraction
    source $::env(EXTRACTION_SETTINGS)
  }
}

extract_routed
constrain_link_inputs_for_shift
report_corner_slack routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The fillers give their rows back to the repair and return after it
remove_fillers
global_route -start_incremental

repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(ECO_HOLD_SLACK_MARGIN)

# The link ports' windows are set on extracted wires, because the bond pad
# and pad metal on each port net load its board driver far more than the
# estimates before routing show.
set link_ports [concat [lmap port [get_ports {link_data[*] link_valid link_ctrl}] {get_full_name $port}] link_credit]
foreach port $link_ports {
  balance_port_window $port
}

# In shift, every tree runs on the scan clock, and the registers that
# capture across clock domains in the functional modes capture from another
# tree, with up to 0.3 ns of skew. One delay cell ahead of each keeps their
# hold in shift. Functionally these paths are crossings bounded by a whole
# period, and only those with 3 ns to spare get a cell.
set crossing_pins {}
foreach {from to} {core_clk link_clk link_clk core_clk core_clk spi_sclk spi_sclk core_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    if {[get_property $path slack] > $::env(CROSSING_DELAY_SLACK)} {
      lappend crossing_pins [get_full_name [get_property $path endpoint]]
    }
  }
}
set crossing_delays {}
foreach pin [lsort -unique $crossing_pins] {
  set name crossing_delay_[llength $crossing_delays]
  lappend crossing_delays [insert_buffer -buffer_cell $::env(CROSSING_DELAY_CELL) -load_pins [get_pins $pin] \
    -buffer_name $name -net_name ${name}_net]
}
set_dont_touch $crossing_delays
puts "eco: [llength $crossing_delays] delay cells ahead of registers that capture across clock domains"

# Release 4.0's synchronizer bypasses pass a register of one functional
# domain straight into another in the test modes, where every tree runs on
# core_clk. Sign-off found 0.012 ns of hold missing from the FIFO write
# pointer into its read side, where this stage saw 0.17 ns. One delay cell
# ahead of each bypass input holds them. Only the test modes use these
# inputs, and there the paths have over 7 ns of setup to spare.
set bypass_delays {}
if {$::env(ECO_BYPASS_DELAY)} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {sync.*\.u_bypass\.u_cell$} $name] || [string match *reset_sync* $name]} continue
    set delay bypass_delay_[llength $bypass_delays]
    lappend bypass_delays [insert_buffer -buffer_cell $::env(CROSSING_DELAY_CELL) -load_pins [get_pins $name/A1] \
      -buffer_name $delay -net_name ${delay}_net]
  }
  set_dont_touch $bypass_delays
  puts "eco: [llength $bypass_delays] delay cells ahead of synchronizer bypass inputs"
}

detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(RESULTS_DIR)/eco_drc.rpt \
  -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_antennas

# ----------------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

extract_routed
report_corner_slack final
foreach port $link_ports {
  puts [format "window: %-16s setup %7.3f, hold %7.3f" $port [port_slack $port max] [port_slack $port min]]
}
report_design_area

set scenes {slow fast}
if {[llength $::env(ECO_SHIFT_SDC_FILES)]} {
  lappend scenes shift_slow shift_fast
}
if {[llength $::env(ECO_CAPTURE_SDC_FILES)]} {
  lappend scenes capture_slow capture_fast
}
if {[llength $scenes] > 2} {
  foreach scene $scenes {
    set hold  [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1] 0]
    set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1] 0]
    puts [format "eco: scene %-10s setup %7.3f ns, hold %7.3f ns at %s" $scene [get_property $setup slack] \
      [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  }
}
