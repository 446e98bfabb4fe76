# ----------------------------------------------------------------------------
# flow_timing.tcl   Final layout timed in one mode at one corner
# ----------------------------------------------------------------------------

set corner $::env(FLOW_TIMING_CORNER)
set mode   $::env(FLOW_TIMING_MODE)
set label  [format "%-5s %-4s" $mode $corner]
array set lib_names {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES}
if {![info exists lib_names($corner)]} {
  error "flow_timing: no corner $corner (slow, typ or fast)"
}

# Cells, pads and SRAMs at this corner alone
foreach lib $::env($lib_names($corner)) {
  read_liberty $lib
}
read_db $::env(FLOW_TIMING_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set spef_dir $::env(FLOW_TIMING_SPEF_DIR)
if {$spef_dir eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "flow_timing: $label parasitics estimated from placement, since no SPEF folder is given"
} else {
  set spefs [glob -nocomplain -directory $spef_dir ${corner}_*.spef ${corner}.spef]
  if {[llength $spefs] != 1} {
    error "flow_timing: $spef_dir holds [llength $spefs] SPEF files for the $corner corner, not 1"
  }
  read_spef [lindex $spefs 0]
  puts "flow_timing: $label parasitics from [lindex $spefs 0]"
}

# Worst path of a kind, over every path group or in one
proc worst_path {delay args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_figure {path} {
  if {$path eq ""} {
    return "-"
  }
  return [format %.3f [get_property $path slack]]
}

proc path_ends {path} {
  if {$path eq ""} {
    return "no path"
  }
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Whole design
set setup [worst_path max]
set hold  [worst_path min]
if {$setup eq "" || $hold eq ""} {
  error "flow_timing: $label has no constrained path"
}
puts "flow_timing: $label setup [path_figure $setup], [path_ends $setup]"
puts "flow_timing: $label hold  [path_figure $hold], [path_ends $hold]"

# Panel clock groups
set panel_figures {}
foreach group {pnl_clk pnl_clk_pin} {
  set group_setup {}
  set group_hold  {}
  if {[llength [get_clocks -quiet $group]]} {
    set group_setup [worst_path max -path_group $group]
    set group_hold  [worst_path min -path_group $group]
    puts "flow_timing: $label $group setup [path_figure $group_setup], [path_ends $group_setup]"
    puts "flow_timing: $label $group hold  [path_figure $group_hold], [path_ends $group_hold]"
    report_checks -path_group $group -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
    report_checks -path_group $group -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3
  }
  lappend panel_figures [path_figure $group_setup] [path_figure $group_hold]
}

puts [format "flow_timing: figures %-5s %-4s %8s %8s %8s %8s %8s %8s" $mode $corner \
  [path_figure $setup] [path_figure $hold] {*}$panel_figures]

# Paths of a change, when a script for them is named
if {[info exists ::env(FLOW_TIMING_EXTRA)] && $::env(FLOW_TIMING_EXTRA) ne ""} {
  source $::env(FLOW_TIMING_EXTRA)
}
