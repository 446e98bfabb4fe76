# ----------------------------------------------------------------------------
# handoff.tcl   Hand-off views of the final layout, one corner a session
# ----------------------------------------------------------------------------

# Writes into HANDOFF_DIR, for the corner HANDOFF_CORNER (slow, typ or fast):
#   tcon_top_CORNER.lib   timing model of the block in the functional mode
# and at the typical corner also:
#   tcon_top.lef          abstract of the block
#   tcon_top.v            netlist, and tcon_top_pg.v with supply pins
#   tcon_top.spef         parasitics from the routed wires, coupling included
# Each corner has a session of its own, because with several corners loaded
# a timing model takes the slow corner's delays at the fast one.

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
array set lib_names {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES}
if {![info exists lib_names($corner)]} {
  error "handoff: no corner $corner (slow, typ or fast)"
}

foreach lib $::env($lib_names($corner)) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The functional constraints without the board's driving cells, which a
# timing model would count into every arc of an input. The platform's
# extraction rules are nominal only.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text "# (board driving cell left out)" text
set model_sdc $out/model_$corner.sdc
set file [open $model_sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

if {$corner eq "typ"} {
  extract_parasitics -ext_model_file $rules
  write_spef $out/tcon_top.spef
  write_abstract_lef $out/tcon_top.lef
  write_verilog $out/tcon_top.v
  write_verilog -include_pwr_gnd $out/tcon_top_pg.v
  puts "handoff: wrote $out/tcon_top.lef, tcon_top.v, tcon_top_pg.v and tcon_top.spef"
}

# The timing model on the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
write_timing_model -library_name tcon_top_$corner $out/tcon_top_$corner.lib
puts "handoff: wrote $out/tcon_top_$corner.lib"
