# ----------------------------------------------------------------------------
# floorplan.tcl   Die, pad ring, macros and power grid
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# Synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is as near square as whole rows (3.78 um) and sites (0.48 um)
# allow, and its corner lies on both steps too, so rows and tracks start in
# step from the die origin. The die is square and a whole number of microns,
# so that the pad rows fill with 1 um fillers.
set row_height 3.78
set site_width 0.48
set core_side  [expr {sqrt(($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION))}]
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(IO_CORE_SPACE)}]
set core_left   [expr {$site_width * ceil($ring_depth / $site_width)}]
set core_bottom [expr {$row_height * ceil($ring_depth / $row_height)}]
set core_right  [expr {$core_left + $site_width * ceil($core_side / $site_width)}]
set core_top    [expr {$core_bottom + $row_height * ceil($core_side / $row_height)}]
set die_side    [expr {ceil(max($core_right, $core_top) + $ring_depth)}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f) um" \
  $die_side $die_side [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_left $core_bottom]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Pads, scan flops, macros and grid
# ----------------------------------------------------------------------------

source $flow_dir/pads.tcl

# The scan swap goes ahead of the grid, which the flop swap can't follow.
source $flow_dir/scan.tcl
scan_swap_flops

source $flow_dir/macros.tcl
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
