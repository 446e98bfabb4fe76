# ----------------------------------------------------------------------------
# route.tcl   Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl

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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back on each layer. Metal1 carries the rails and the cells'
# pins, and Metal2 the pin access, so both keep most of their tracks free
# for the detailed router.
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# A report is written only where an edge overflows, so an older one is
# removed first and an empty one stands for none. The clock tree stage's
# route estimate leaves its markers in the database, where a report would
# list them as this route's, so they are removed too.
proc write_congestion_report {name args} {
  set report $::env(RESULTS_DIR)/$name
  file delete -force $report
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route {*}$args -congestion_report_file $report -verbose
  if {![file exists $report]} {
    close [open $report w]
  }
}

write_congestion_report congestion.rpt

estimate_parasitics -global_routing
constrain_link_inputs_for_shift
report_corner_slack global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
write_congestion_report congestion_repaired.rpt -end_incremental

estimate_parasitics -global_routing
report_corner_slack repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
global_route -start_incremental
write_congestion_report congestion_antennas.rpt -end_incremental
check_antennas

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill only: the decap cells break Metal1 spacing (M1.b)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db  $::env(RESULTS_DIR)/global.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(RESULTS_DIR)/route_drc.rpt \
  -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION)

check_antennas

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

# The database goes out ahead of extraction, which drops the router's
# patches
write_db  $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack routed
report_design_area
