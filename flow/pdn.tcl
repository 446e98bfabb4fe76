# ----------------------------------------------------------------------------
# pdn.tcl   Core ring, straps and SRAM supply grids
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Standard cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring lies between the core and the pads and takes every pad's vdd and
# vss rail, with the space between its two rails on each layer from
# PDN_RING_SPACINGS (TopMetal1, then TopMetal2). TopMetal1 straps run north
# to south and TopMetal2 straps east to west over the whole core, macros
# included.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings $::env(PDN_RING_SPACINGS) \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset $::env(TM2_STRAP_OFFSET) \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Metal5 straps cross the Metal4 pins VDD!, VDDARRAY! and VSS!. Most VDD!
# stripes end near the pin edge, so one VDD and VSS pair goes inside that
# band, found from the pin shapes and mirrored with the macro. Above it the
# pitch leaves nine tenths of Metal5 to the routes that cross the macro.
set sram_strap_width   4.0
set sram_strap_spacing 3.0
set sram_strap_pitch   80.0
set sram_array_width   2.0
set sram_array_spacing 4.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_grids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set grid [$master getName]_[$inst getOrient]
  if {[lsearch $sram_grids $grid] >= 0} {
    continue
  }
  lappend sram_grids $grid

  # band of the short VDD! stripes, from the pin edge at y = 0
  set height   [expr {[$master getHeight] / double($dbu)}]
  set band_top 0.0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      set top [expr {[$box yMax] / double($dbu)}]
      if {$top < $height / 2} {
        set band_top [expr {max($band_top, $top)}]
      }
    }
  }
  # lower edges of the band pair and of the first array pair, pin edge down
  set pair        [expr {2 * $sram_strap_width + $sram_strap_spacing}]
  set array_pair  [expr {2 * $sram_array_width + $sram_array_spacing}]
  set array_span  [expr {$height - $band_top}]
  set array_count [expr {max(1, int($array_span / $sram_strap_pitch))}]
  set band_low    [expr {($band_top - $pair) / 2}]
  set array_low   [expr {$band_top + ($array_span - ($array_count - 1) * $sram_strap_pitch - $array_pair) / 2}]
  if {[$inst getOrient] eq "MX"} {
    set band_low  [expr {$height - $band_low - $pair}]
    set array_low [expr {$height - $array_low - ($array_count - 1) * $sram_strap_pitch - $array_pair}]
  }

  # pdngen takes a strap's offset at its centre line
  set band_offset  [format %.2f [expr {$band_low + $sram_strap_width / 2}]]
  set array_offset [format %.2f [expr {$array_low + $sram_array_width / 2}]]

  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [$master getName] -orient [$inst getOrient]
  add_pdn_stripe  -grid $grid -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $height -offset $band_offset -number_of_straps 1
  add_pdn_stripe  -grid $grid -layer Metal5 -width $sram_array_width -spacing $sram_array_spacing \
    -pitch $sram_strap_pitch -offset $array_offset -number_of_straps $array_count
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
