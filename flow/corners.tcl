# ----------------------------------------------------------------------------
# corners.tcl   Slow and fast corners and slack reports
# ----------------------------------------------------------------------------

# Repair sees the slow corner for setup and both for hold, because the
# SRAMs' hold time binds at the slow corner and the cells' at the fast one.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Worst path of a clock's group at one corner
proc corner_slack {clock delay corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Setup and hold of each clock at both corners, and the totals
proc report_corner_slack {stage} {
  puts [format "%-8s %-12s %10s %10s %10s %10s" stage clock "setup slow" "hold slow" "setup fast" "hold fast"]
  foreach clock [lsort [lmap clock [all_clocks] {get_property $clock full_name}]] {
    puts [format "%-8s %-12s %10s %10s %10s %10s" $stage $clock \
      [corner_slack $clock max slow] [corner_slack $clock min slow] \
      [corner_slack $clock max fast] [corner_slack $clock min fast]]
  }
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Port windows
# ----------------------------------------------------------------------------

# Worst slack of one kind on the paths from an input or to an output,
# over both corners
proc port_slack {port delay} {
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# The window is split with PORT_SETUP_LEAD (ns) more setup than hold,
# because setup binds at the slow corner and hold, at the fast one, keeps
# its own margin in sign-off's hold aim
proc port_window {port} {
  return [expr {min([port_slack $port max] - $::env(PORT_SETUP_LEAD), [port_slack $port min])}]
}

# Buffers and delay cells on the worst setup path of a port
proc port_delay_cells {port sizes} {
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side [get_ports $port] -path_delay max -corner slow] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" ||
        [catch {get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name} master]} {
      continue
    }
    if {$master in $sizes} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $cells]
}

# The link ports leave under half a nanosecond between setup at the slow
# corner and hold, so hold repair, which pads each corner's hold on its
# own, lands at one edge of the window or past it. The delay cells on each
# port's path are sized by hand to the middle of the window and then kept
# from later repairs.
proc balance_port_window {port} {
  set sizes {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set cells [port_delay_cells $port $sizes]
  if {![llength $cells]} {
    return
  }
  unset_dont_touch $cells
  set before [port_window $port]
  set score  $before
  set improved 1
  while {$improved} {
    set improved 0
    foreach cell $cells {
      set current [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
      foreach size $sizes {
        if {$size eq $current} continue
        replace_cell $cell $size
        set trial [port_window $port]
        if {$trial > $score + 0.005} {
          set score   $trial
          set current $size
          set improved 1
        } else {
          replace_cell $cell $current
        }
      }
    }
  }
  set_dont_touch $cells
  puts [format "window: %-16s %7.3f -> %7.3f ns, setup %7.3f, hold %7.3f, %d delay cells" $port $before $score \
    [port_slack $port max] [port_slack $port min] [llength $cells]]
}

# ----------------------------------------------------------------------------
# Link inputs in shift
# ----------------------------------------------------------------------------

# The functional constraints hold the link inputs to 1.0 ns of hold against
# link_clk. In shift the same capture registers are clocked through the
# test input of the link clock mux, by as much later as the scan clock
# reaches that input after link_clk reaches the other, and the tester's
# 1.0 ns then falls short by that lead. The flow, which times the
# functional mode alone, lowers the inputs' minimum delay by the lead, so
# that hold repair pads them for shift too. Sign-off times each mode with
# its own constraints.
proc constrain_link_inputs_for_shift {} {
  set mux u_core.u_clock_reset.u_link_clk_mux.u_cell
  set lead [expr {[get_property [get_pins $mux/A1] arrival_max_rise] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  if {$lead > 0} {
    set_input_delay -clock link_clk -min [expr {$::env(LINK_INPUT_MIN_DELAY) - $lead}] \
      [get_ports {link_data[*] link_valid link_ctrl}]
  }
  puts [format "corners: scan clock at the link clock mux %.3f ns after link_clk" $lead]
}
