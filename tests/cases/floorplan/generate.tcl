# ----------------------------------------------------------------------------
# generate.tcl   Floorplan that breaks the floorplan and scan targets
# ----------------------------------------------------------------------------

# A 2 mm die with one overdrive table turned by 90 degrees, a buffer inside
# its halo, link_data[3] on the east edge, no scan chains, and signals
# allowed up to TopMetal1.

set here [file dirname [info script]]
set table u_core.u_overdrive.u_table_red.g_512x32.u_macro

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

set def [open $here/bad_floorplan.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN tcon_top ;"
puts $def "UNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;"

# Core rows from 400 um to about 1600 um
for {set row 0} {$row < 317} {incr row} {
  set y [expr {400000 + $row * 3780}]
  set orientation [expr {$row % 2 ? "FS" : "N"}]
  puts $def "ROW ROW_$row CoreSite 400000 $y $orientation DO 2500 BY 1 STEP 480 0 ;"
}

set components {
  {$table RM_IHPSG13_1P_512x32_c2_bm_bist PLACED 600000 600000 W}
  {u_core.u_overdrive.halo_buffer sg13g2_buf_1 PLACED 590400 600600 N}
  {u_pad_link_clk.u_pad sg13g2_IOPadIn FIXED 70000 960000 E}
  {u_pad_link_data_3.u_pad sg13g2_IOPadIn FIXED 1750000 960000 W}
  {u_pad_pnl_de.u_pad sg13g2_IOPadOut16mA FIXED 1750000 1060000 W}
}
puts $def "COMPONENTS [llength $components] ;"
foreach component $components {
  lassign [subst $component] name cell status x y orientation
  puts $def "- $name $cell + $status ( $x $y ) $orientation ;"
}
puts $def "END COMPONENTS"
puts $def "END DESIGN"
close $def

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

set netlist [open $here/bad_netlist.v w]
puts $netlist "module tcon_top ();"
puts $netlist "  RM_IHPSG13_1P_512x32_c2_bm_bist \\$table  ("
puts $netlist "  );"
puts $netlist "  sg13g2_buf_1 \\u_core.u_overdrive.halo_buffer  ("
puts $netlist "  );"
puts $netlist "endmodule"
close $netlist

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set config [open $here/bad_config.mk w]
puts $config "export MACRO_PLACE_HALO  = 20 20"
puts $config "export MIN_ROUTING_LAYER = Metal1"
puts $config "export MAX_ROUTING_LAYER = TopMetal1"
close $config
