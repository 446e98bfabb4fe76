#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# generate.tcl   Revision bit moved to its tie-high cell
# ----------------------------------------------------------------------------

if {[llength $argv] != 3} {
  puts stderr "usage: generate.tcl NETLIST BIT OUT"
  exit 2
}
lassign $argv netlist bit out

proc fail {text} {
  puts "generate: FAIL $text"
  exit 1
}

if {![file readable $netlist]} {
  fail "no netlist $netlist"
}
set file [open $netlist]
set text [read $file]
close $file

# Start and end of one instance's statement, its name escaped or plain
proc statement_range {text instance} {
  foreach form [list "\\$instance " "$instance "] {
    set start [string first " $form" $text]
    if {$start >= 0} {
      if {[string first " $form" $text [expr {$start + 1}]] >= 0} {
        fail "instance $instance found more than once"
      }
      return [list $start [string first ";" $text $start]]
    }
  }
  fail "no instance $instance"
}

set prefix u_core.u_reg_file.u_metal_bit$bit

# Tie-low output opened
lassign [statement_range $text $prefix.u_tie_low] start end
set statement [string range $text $start $end]
if {![regexp {\.L_LO\s*\(\s*(\\\S+ |[^()\s]+)\s*\)} $statement -> net]} {
  fail "$prefix.u_tie_low drives no net"
}
regsub {\(.*\)} $statement "()" statement
set text [string replace $text $start $end $statement]

# Its net moved to the tie-high output, replacing any open wire there
lassign [statement_range $text $prefix.u_tie_high] start end
set statement [string range $text $start $end]
regsub {\(.*\)} $statement "(.L_HI($net))" statement
set text [string replace $text $start $end $statement]

file mkdir [file dirname $out]
set file [open $out w]
puts -nonewline $file $text
close $file
puts "generate: $out has bit $bit on $prefix.u_tie_high, net [string trim $net]"
