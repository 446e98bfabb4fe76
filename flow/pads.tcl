# ----------------------------------------------------------------------------
# pads.tcl   Pad ring in the chip's pad order
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Pad wrapper instances. The west and east sides run from south to north,
# the north and south sides from west to east.
set pad_order(west) {
  u_pad_iovss_west
  u_pad_vss_west
  u_pad_link_rclk
  u_pad_link_credit
  u_pad_link_ctrl
  u_pad_link_valid
  u_pad_link_data_0
  u_pad_link_data_1
  u_pad_link_data_2
  u_pad_link_data_3
  u_pad_link_data_4
  u_pad_link_data_5
  u_pad_link_clk
  u_pad_link_data_6
  u_pad_link_data_7
  u_pad_link_data_8
  u_pad_link_data_9
  u_pad_link_data_10
  u_pad_link_data_11
  u_pad_link_data_12
  u_pad_link_data_13
  u_pad_link_data_14
  u_pad_link_data_15
  u_pad_vdd_west
  u_pad_iovdd_west
}

set pad_order(north) {
  u_pad_iovdd_north
  u_pad_vdd_north
  u_pad_spi_sclk
  u_pad_spi_cs_n
  u_pad_spi_mosi
  u_pad_spi_miso
  u_pad_core_clk
  u_pad_rst_n
  u_pad_test_mode
  u_pad_scan_en
  u_pad_vss_north
  u_pad_iovss_north
}

set pad_order(east) {
  u_pad_pnl_data_8
  u_pad_pnl_data_9
  u_pad_pnl_data_10
  u_pad_pnl_data_11
  u_pad_pnl_data_12
  u_pad_pnl_data_13
  u_pad_pnl_data_14
  u_pad_pnl_data_15
  u_pad_vdd_east2
  u_pad_vss_east2
  u_pad_pnl_data_16
  u_pad_pnl_data_17
  u_pad_pnl_data_18
  u_pad_pnl_data_19
  u_pad_pnl_data_20
  u_pad_pnl_data_21
  u_pad_pnl_data_22
  u_pad_pnl_data_23
  u_pad_pnl_de
  u_pad_pnl_hs
  u_pad_pnl_vs
  u_pad_pnl_clk
  u_pad_iovss_east
  u_pad_iovdd_east
  u_pad_vss_east
  u_pad_vdd_east
}

# The panel bus turns the south-east corner, so its low bits sit east.
set pad_order(south) {
  u_pad_vdd_south
  u_pad_vss_south
  u_pad_iovdd_south
  u_pad_iovss_south
  u_pad_pnl_data_0
  u_pad_pnl_data_1
  u_pad_pnl_data_2
  u_pad_pnl_data_3
  u_pad_pnl_data_4
  u_pad_pnl_data_5
  u_pad_pnl_data_6
  u_pad_pnl_data_7
}

# ----------------------------------------------------------------------------
# Kit cells behind the wrappers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set pad_cell([lindex [split [$inst getName] .] 0]) [$inst getName]
  }
}

set ordered 0
foreach side {west north east south} {
  foreach wrapper $pad_order($side) {
    if {![info exists pad_cell($wrapper)]} {
      error "pad $wrapper of the $side side is not in the netlist"
    }
    incr ordered
  }
}
if {$ordered != [array size pad_cell]} {
  error "the pad order holds $ordered pads and the netlist [array size pad_cell]"
}

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

# Pad supplies are joined first, so that the abutted ring takes their nets
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1                -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  place_pads -row $row [lmap wrapper $pad_order($side) {set pad_cell($wrapper)}]
}
place_corners $::env(IO_CORNER_CELL)

# Pads are spread with gaps on every side, and the gaps take I/O fillers,
# because some supply pads break the kit's rules where they abut a pad.
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# Bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] \
  [lmap wrapper [array names pad_cell] {set pad_cell($wrapper)}]

remove_io_rows

# ----------------------------------------------------------------------------
# Signal ports
# ----------------------------------------------------------------------------

# The ports sit on the bond pads, whose stack holds every metal from Metal2
# to TopMetal2. A signal port's pin is drawn on the top signal layer, so
# that no signal net has a shape on the layers of the grid.
set port_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $port_layer {*}$box
    }
    $pin setPlacementStatus $status
  }
}
