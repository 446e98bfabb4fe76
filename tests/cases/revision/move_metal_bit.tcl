#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# move_metal_bit.tcl   Register file with one metal revision bit moved
# ----------------------------------------------------------------------------

if {[llength $argv] != 3} {
  puts stderr "usage: move_metal_bit.tcl REG_FILE BIT OUT"
  exit 2
}
lassign $argv source bit out

proc fail {text} {
  puts "move_metal_bit: FAIL $text"
  exit 1
}

if {![file readable $source]} {
  fail "no register file $source"
}
if {![string is integer -strict $bit] || $bit < 0 || $bit > 3} {
  fail "bit $bit is not one of 0 to 3"
}
set file [open $source]
set text [read $file]
close $file

# The tie cells follow METAL_REVISION, so the bit is moved there alone and
# the REVISION expectation of the bench is left as it is
set pattern {(localparam logic \[3:0\]\s+METAL_REVISION\s+=\s+4'd)([0-9]+);}
set count [regexp -all -- $pattern $text]
if {$count != 1} {
  fail "METAL_REVISION found $count times in $source"
}
regexp -- $pattern $text -> head value
set moved [expr {$value ^ (1 << $bit)}]
regsub -- $pattern $text "\\1$moved;" text

set file [open $out w]
puts -nonewline $file $text
close $file
puts "move_metal_bit: METAL_REVISION $value moved to $moved in $out"
