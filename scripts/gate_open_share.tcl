#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# gate_open_share.tcl   Clock gate open shares against the planned figures
# ----------------------------------------------------------------------------

if {[llength $argv] != 3} {
  puts stderr "usage: gate_open_share.tcl LOG WINDOW TABLE"
  exit 2
}
lassign $argv log window table

proc fail {message} {
  puts "gate_open_share: FAIL $message"
  exit 1
}

foreach path [list $log $table] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# Planned figures of the window, in percent of the gate's clock cycles
set channel [open $table]
set planned [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 4} { fail "table line '$line' does not hold gate, window, share and tolerance" }
  lassign $line gate row_window share tolerance
  if {$row_window eq $window} {
    dict set planned $gate [list $share $tolerance]
  }
}
close $channel
if {[dict size $planned] == 0} { fail "no figures for window $window in $table" }

# Measured open cycles from the monitor's lines
set channel [open $log]
set measured [dict create]
set bounds {}
foreach line [split [read $channel] \n] {
  if {[regexp {^GATE_WINDOW (\S+) (\S+)$} $line -> from to]} {
    set bounds [list $from $to]
  } elseif {[regexp {^GATE_SHARE (\S+) (\S+) (\d+) (\d+)$} $line -> gate clock open cycles]} {
    if {$cycles == 0} { fail "$gate saw no cycle of $clock in the window" }
    dict set measured $gate [list $clock $open $cycles]
  }
}
close $channel
if {$bounds eq ""} { fail "$log holds no window, so the monitor did not report" }

# Each gate against its figure
set status 0
puts [format "%-60s %-9s %9s %9s %8s %8s  %s" gate clock open cycles share plan verdict]
dict for {gate reading} $measured {
  lassign $reading clock open cycles
  set share [expr {100.0 * $open / $cycles}]
  if {![dict exists $planned $gate]} {
    puts [format "%-60s %-9s %9d %9d %7.2f%% %8s  %s" $gate $clock $open $cycles $share - "FAIL no figure"]
    set status 1
    continue
  }
  lassign [dict get $planned $gate] figure tolerance
  set verdict PASS
  if {$share > $figure + $tolerance} {
    set verdict "FAIL above $figure% + $tolerance"
    set status 1
  }
  puts [format "%-60s %-9s %9d %9d %7.2f%% %7.2f%%  %s" $gate $clock $open $cycles $share $figure $verdict]
}
dict for {gate figure} $planned {
  if {![dict exists $measured $gate]} {
    puts "gate_open_share: $gate has a figure but was not measured"
    set status 1
  }
}

if {$status} { fail "window $window ([lindex $bounds 0] to [lindex $bounds 1] ns)" }
puts "gate_open_share: PASS window $window ([lindex $bounds 0] to [lindex $bounds 1] ns), [dict size $measured] gates"
