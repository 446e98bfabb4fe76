# ----------------------------------------------------------------------------
# extraction_timing.tcl   Clock arrivals and link ports on one SPEF
# ----------------------------------------------------------------------------

set corner $::env(EXTRACTION_CORNER)
set mode   $::env(EXTRACTION_MODE)
set label  [format "%-5s %-4s %s" $mode $corner $::env(EXTRACTION_LABEL)]
array set lib_names {slow SLOW_LIB_FILES fast FAST_LIB_FILES}

foreach lib $::env($lib_names($corner)) {
  read_liberty $lib
}
read_db $::env(EXTRACTION_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/tcon_$mode.sdc
set_propagated_clock [all_clocks]

# The tester's windows, as the derivative's ECO stage and sign-off give
# them to the shift mode
if {$mode eq "shift"} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] core_clk]
  lassign $::env(SHIFT_INPUT_DELAY) earliest latest
  set_input_delay -clock scan_clk -min $earliest [get_ports $inputs]
  set_input_delay -clock scan_clk -max $latest [get_ports $inputs]
  lassign $::env(SHIFT_OUTPUT_DELAY) earliest latest
  set_output_delay -clock scan_clk -min $earliest [all_outputs]
  set_output_delay -clock scan_clk -max $latest [all_outputs]
}

if {![file readable $::env(EXTRACTION_SPEF)]} {
  puts "extraction_timing: FAIL no SPEF $::env(EXTRACTION_SPEF)"
  exit 1
}
read_spef $::env(EXTRACTION_SPEF)
puts "extraction_timing: $label parasitics from $::env(EXTRACTION_SPEF)"

# ----------------------------------------------------------------------------
# Link ports
# ----------------------------------------------------------------------------

proc worst_slack {side port delay} {
  set worst ""
  foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 10] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.3f $worst]
}

foreach port [lmap port [get_ports {link_data[*] link_valid link_ctrl link_credit}] {get_full_name $port}] {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  puts [format "extraction_timing: %s port %-14s setup %7s hold %7s" $label $port \
    [worst_slack $side $port max] [worst_slack $side $port min]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The capture register behind each link input pad, and every 500th core
# register by name, on the scan clock in shift
set core_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set sample {}
foreach port {link_data[0] link_data[8] link_data[15] link_valid link_ctrl} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
  set net [get_nets -of_objects [get_pins -of_objects $pad -filter name==p2c]]
  foreach pin [get_pins -of_objects $net -filter direction==input] {
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -quiet -of_objects $cell -filter is_clock]
    if {[llength $clock]} {
      lappend sample [get_full_name $clock]
    }
  }
}
set core_pins [lsort [lmap pin [all_registers -clock $core_clock -clock_pins] {get_full_name $pin}]]
for {set index 0} {$index < [llength $core_pins]} {incr index 500} {
  lappend sample [lindex $core_pins $index]
}
foreach pin $sample {
  puts [format "extraction_timing: %s arrival %-60s %7.3f ns" $label $pin \
    [get_property [get_pins $pin] arrival_max_rise]]
}
