# ----------------------------------------------------------------------------
# change_paths.tcl   Slack of release 1.2's new paths
# ----------------------------------------------------------------------------

# Sourced by flow_timing.tcl once a corner, a mode and their parasitics are
# loaded. The polarity registers are found by the nets that the change
# script gives their outputs.
set label [format "%-5s %-4s" $::env(FLOW_TIMING_MODE) $::env(FLOW_TIMING_CORNER)]

proc register_of {net} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "change_paths: net $net has [llength $drivers] drivers"
  }
  return [get_full_name [get_cells -of_objects $drivers]]
}

proc path_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

array set index {hs 2 vs 3 de 4}
set reported 0
foreach bit {hs vs de} {
  set register  [register_of polarity_${bit}_q]
  set clock_pin [get_pins $register/CLK]
  set data_pin  [get_pins $register/D]
  set capture   [get_pins "u_core.u_reg_file.ack_rdata\[$index($bit)\]\$_DFFE_PN0P_/D"]
  set output    [get_pins "u_core.u_panel.pnl_$bit\$_DFF_PN0_/D"]
  if {![llength $capture] || ![llength $output]} {
    error "change_paths: no acknowledge or panel register for $bit"
  }

  # Name, then the path's ends
  foreach {name ends} [list \
      write    [list -to $data_pin] \
      read     [list -from $clock_pin -to $capture] \
      panel    [list -from $clock_pin -to $output] \
      capture  [list -to $capture] \
      launch   [list -to $output]] {
    set setup [path_slack max {*}$ends]
    set hold  [path_slack min {*}$ends]
    puts [format "change_paths: %s %s %-8s setup %8s hold %8s" $label $bit $name $setup $hold]
    incr reported
  }
}
puts "change_paths: $label $reported paths reported from [register_of polarity_hs_q], [register_of polarity_vs_q], [register_of polarity_de_q]"
