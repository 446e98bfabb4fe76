#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# check_revision.tcl   Metal revision of a netlist against the register map
# ----------------------------------------------------------------------------

if {[llength $argv] != 3} {
  puts stderr "usage: check_revision.tcl NETLIST INTERFACE_DOCUMENT RELEASE"
  exit 2
}
lassign $argv netlist document release
source [file join [file dirname [info script]] netlist_read.tcl]

proc fail {text} {
  puts "revision_check: FAIL $text"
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

# ----------------------------------------------------------------------------
# Specified metal revision
# ----------------------------------------------------------------------------

# The release's row of the table of REVISION by release. A table's body is
# indented under its directive, so the first line back at the margin ends it.
set values {}
set in_table 0
foreach line [split [read_text $document] "\n"] {
  if {[regexp {^\.\. table::\s*(.*?)\s*$} $line -> title]} {
    set in_table [expr {$title eq "REVISION by release"}]
  } elseif {[regexp {^\S} $line]} {
    set in_table 0
  } elseif {$in_table && [regexp {^\s+(\S+)\s+0x([0-9A-Fa-f]{4})\s} $line -> row value] && $row eq $release} {
    lappend values $value
  }
}
if {[llength $values] != 1} {
  fail "[llength $values] rows for release $release in the table \"REVISION by release\" of $document, expected one"
}
set specified [expr {[scan [lindex $values 0] %x] & 0xF}]
puts "revision_check: release $release reads REVISION 0x[lindex $values 0], metal revision $specified"

# ----------------------------------------------------------------------------
# Instances and their connections
# ----------------------------------------------------------------------------

set text [read_text $netlist]

set instance_count [read_instances $text {.}]
if {$instance_count == 0} {
  fail "no cell instances read from $netlist"
}

# ----------------------------------------------------------------------------
# Tie cell pairs
# ----------------------------------------------------------------------------

set bits 4
set pair_cells {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lappend pair_cells u_core.u_reg_file.u_metal_bit$bit.u_tie_high u_core.u_reg_file.u_metal_bit$bit.u_tie_low
}

# A bit is set by the one cell of its pair whose output reaches a load
# outside the pairs. An output on a net that only the pairs touch is open.
set faults {}
set metal_revision 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set driving {}
  set missing 0
  foreach {side cell pin value} {u_tie_high sg13g2_tiehi L_HI 1 u_tie_low sg13g2_tielo L_LO 0} {
    set name u_core.u_reg_file.u_metal_bit$bit.$side
    if {![info exists cell_of($name)]} {
      lappend faults "bit $bit: no $cell $name"
      incr missing
      continue
    }
    if {$cell_of($name) ne $cell} {
      lappend faults "bit $bit: $name is a $cell_of($name), not a $cell"
      incr missing
      continue
    }
    if {![info exists pins($name,$pin)]} {
      continue
    }
    set net $pins($name,$pin)
    set load_count 0
    foreach load $loads($net) {
      if {[lindex $load 0] ni $pair_cells} {
        incr load_count
      }
    }
    if {$load_count > 0} {
      lappend driving [list $side $net $load_count $value]
    }
  }

  if {$missing} {
    continue
  }
  if {[llength $driving] == 0} {
    lappend faults "bit $bit: neither tie cell drives a load"
    continue
  }
  if {[llength $driving] > 1} {
    lappend faults "bit $bit: both tie cells drive loads ([join [lmap item $driving {lindex $item 1}] { and }])"
    continue
  }
  lassign [lindex $driving 0] side net load_count value
  puts "revision_check: bit $bit is $value, $side drives $net with [expr {$load_count == 1 ? {1 load} : "$load_count loads"}]"
  set metal_revision [expr {$metal_revision | ($value << $bit)}]
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "revision_check: FAIL $fault"
  }
  fail "metal revision unreadable from $netlist"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "revision_check: figure metal_revision $metal_revision"
if {$metal_revision != $specified} {
  fail "metal revision $metal_revision in the netlist, $specified for release $release"
}
puts "revision_check: PASS metal revision $metal_revision as specified for release $release, in $netlist"
