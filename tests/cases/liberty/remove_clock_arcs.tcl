# ----------------------------------------------------------------------------
# remove_clock_arcs.tcl   Liberty with pin pnl_clk's timing groups removed
# ----------------------------------------------------------------------------

lassign $argv source target
set file [open $source]
set lib [read $file]
close $file

# Each timing group inside the pin's group, cut at its matching brace
set pin_start [string first "pin(\"pnl_clk\")" $lib]
if {$pin_start < 0} {
  error "remove_clock_arcs: no pin pnl_clk in $source"
}
set removed 0
while {true} {
  set pin_end [string first "\n    \}\n" $lib $pin_start]
  set start [string first "      timing() \{" $lib $pin_start]
  if {$start < 0 || $start > $pin_end} break
  set depth 0
  for {set index $start} {$index < [string length $lib]} {incr index} {
    set char [string index $lib $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set lib [string replace $lib $start [expr {$index + 1}]]
  incr removed
}

set file [open $target w]
puts -nonewline $file $lib
close $file
puts "planted: $removed timing groups removed from pin pnl_clk, written to $target"
