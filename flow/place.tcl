# ----------------------------------------------------------------------------
# place.tcl   Global placement, scan chains and detailed placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Floorplan and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set options [list -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
scan_stitch_chains

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Buffers scan_en, the chains' long hops and other high fanout nets
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Slack per clock, slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "%-12s %10s %10s" clock "setup ns" "hold ns"]
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock full_name}]] {
  set setup [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set hold  [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  puts [format "%-12s %10s %10s" $clock \
    [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "-"}] \
    [expr {[llength $hold]  ? [format %.3f [get_property [lindex $hold 0] slack]]  : "-"}]]
}
report_tns
report_worst_slack -max
report_design_area

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
