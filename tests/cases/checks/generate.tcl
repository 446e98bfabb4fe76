#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# generate.tcl   Planted faults for the project's own checks
# ----------------------------------------------------------------------------

proc fail {text} {
  puts "generate: FAIL $text"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# One pin of one instance tied to a constant, in a copy of a netlist
proc tie_pin {text instance pin value} {
  set start -1
  foreach form [list "\\$instance " "$instance "] {
    set found [string first " $form" $text]
    if {$found >= 0} {
      if {[string first " $form" $text [expr {$found + 1}]] >= 0} {
        fail "instance $instance found more than once"
      }
      set start $found
      break
    }
  }
  if {$start < 0} {
    fail "no instance $instance"
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {[regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($value\)" tied] != 1} {
    fail "instance $instance has no pin $pin"
  }
  return [string replace $text $start $end $tied]
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

lassign $argv fault
switch -- $fault {
  reset_removed {
    # The panel clock divider loses its reset, so pnl_clk starts unknown
    # and stays so, because the divider only toggles from its own state
    lassign $argv - netlist out
    set text [read_text $netlist]
    set names [regexp -all -inline {\\(u_core\.u_clock_reset\.pnl_divider\S*)\s+\(} $text]
    if {[llength $names] != 2} {
      fail "expected one register u_core.u_clock_reset.pnl_divider in $netlist"
    }
    set instance [lindex $names 1]
    write_text $out [tie_pin $text $instance RESET_B "1'b1"]
    puts "generate: $out has $instance with its reset tied inactive"
  }
  chain_broken {
    # A flop in the middle of chain 2 loses its scan enable, so it loads
    # functional data in shift while the traced chain still looks whole
    lassign $argv - netlist elements out
    set chain 2
    set flops {}
    foreach line [split [read_text $elements] "\n"] {
      lassign $line number position kind cell name
      if {$number eq $chain && $kind eq "flop"} {
        lappend flops $name
      }
    }
    if {[llength $flops] < 2} {
      fail "chain $chain has no flops in $elements"
    }
    set instance [lindex $flops [expr {[llength $flops] / 2}]]
    write_text $out [tie_pin [read_text $netlist] $instance SCE "1'b0"]
    puts "generate: $out has $instance of chain $chain with its scan enable tied low"
  }
  power_lighter {
    # The sign-off configuration with [power] naming the lighter workload
    lassign $argv - config log out
    set runs {}
    foreach line [split [read_text $log] "\n"] {
      if {[regexp {^ir_workloads: figure power_mw (\S+) ([0-9.]+) core} $line -> run power]} {
        lappend runs [list $run $power]
      }
    }
    if {[llength $runs] < 2} {
      fail "fewer than two workload figures in $log"
    }
    set lighter [lindex [lsort -real -index 1 $runs] 0 0]
    set text [read_text $config]
    if {![regsub {(\[power\][^\[]*?workload\s*=\s*)"[^"]*"} $text "\\1\"$lighter\"" planted]} {
      fail "$config has no workload under \[power\]"
    }
    write_text $out $planted
    puts "generate: $out names $lighter under \[power\]"
  }
  default {
    puts stderr "usage: generate.tcl reset_removed NETLIST OUT | chain_broken NETLIST ELEMENTS OUT |"
    puts stderr "       power_lighter CONFIG LOG OUT"
    exit 2
  }
}
