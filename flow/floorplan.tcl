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
# Revision tie pairs
# ----------------------------------------------------------------------------

# Each metal revision bit is wired to one cell of its pair and the other
# output is open. Both cells and the bit's net are kept from here on, so
# that no step removes the open cell or merges the bit with other constants.
set pair_prefix u_core.u_reg_file.u_metal_bit
set missing {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach side {u_tie_high u_tie_low} {
    if {[$block findInst $pair_prefix$bit.$side] eq "NULL"} {
      lappend missing $pair_prefix$bit.$side
    }
  }
}
if {[llength $missing]} {
  error "floorplan: revision tie cells missing: [join $missing {, }]"
}

set bits {}
for {set bit 0} {$bit < 4} {incr bit} {
  set value {}
  foreach side {u_tie_high u_tie_low} pin {L_HI L_LO} level {1 0} {
    set inst [$block findInst $pair_prefix$bit.$side]
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set_dont_touch [get_nets [$net getName]]
      lappend value $level
    }
  }
  if {[llength $value] != 1} {
    error "floorplan: metal revision bit $bit is wired to [llength $value] cells of its pair, not one"
  }
  set bits [linsert $bits 0 $value]
}
puts "floorplan: revision tie pairs kept, metal revision bits 3 to 0 wired to [join $bits {}]"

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

# The die and core of each release come from its starting utilization of
# its first synthesis, on whole rows (3.78 um) and sites (0.48 um) from the
# die origin, in a square die of whole microns so that the pad rows fill
# with 1 um fillers. Utilization is reported here and checked by the
# floorplan check.
lassign $::env(DIE_AREA)  die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set die_side [expr {$die_right - $die_left}]
if {$die_left != 0 || $die_bottom != 0 || $die_top - $die_bottom != $die_side} {
  error "floorplan: DIE_AREA must be a square from the origin: $::env(DIE_AREA)"
}
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(IO_CORE_SPACE)}]
if {$core_left < $ring_depth || $core_bottom < $ring_depth ||
    $core_right > $die_side - $ring_depth || $core_top > $die_side - $ring_depth} {
  error "floorplan: CORE_AREA reaches into the pad ring of depth $ring_depth um"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA)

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
