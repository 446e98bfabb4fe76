# ----------------------------------------------------------------------------
# scan_enable_timing.tcl   Worst paths from the scan enable pad
# ----------------------------------------------------------------------------

# Sourced by scripts/flow_timing.tcl with the scan enable constraints read.
# The figures must be met by sign-off's goals of +0.30 ns setup and +0.05 ns
# hold.
set scan_enable [get_ports scan_en]
set enable_setup [find_timing_paths -from $scan_enable -path_delay max]
set enable_hold  [find_timing_paths -from $scan_enable -path_delay min]
if {[llength $enable_setup] == 0 || [llength $enable_hold] == 0} {
  error "scan_enable: no timed path from scan_en at $corner"
}
set endpoints [llength [find_timing_paths -from $scan_enable -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1]]
set setup_slack [get_property [lindex $enable_setup 0] slack]
set hold_slack  [get_property [lindex $enable_hold 0] slack]
report_checks -from $scan_enable -path_delay max -fields {slew cap fanout} -digits 3
report_checks -from $scan_enable -path_delay min -fields {slew cap fanout} -digits 3
puts [format "scan_enable: %-4s setup %.3f ns to %s, hold %.3f ns to %s, %d endpoints" $corner $setup_slack \
  [get_full_name [get_property [lindex $enable_setup 0] endpoint]] $hold_slack \
  [get_full_name [get_property [lindex $enable_hold 0] endpoint]] $endpoints]
set verdict [expr {$setup_slack >= 0.30 && $hold_slack >= 0.05 ? "PASS" : "FAIL"}]
puts "scan_enable: $verdict $corner"
