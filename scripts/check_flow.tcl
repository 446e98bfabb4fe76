# ----------------------------------------------------------------------------
# check_flow.tcl   Constraint, macro and supply checks of a placed design
# ----------------------------------------------------------------------------

set failures {}
proc fail {item text} {
  lappend ::failures $item
  puts "check_flow: FAIL $item: $text"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints, with every query that finds nothing noted
# ----------------------------------------------------------------------------

set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::check_flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_flow_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

read_sdc $::env(CHECK_SDC)

# A planted fault, for the test that this check fails on it
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  source $::env(CHECK_FAULT)
}

foreach query $unmatched {
  fail unmatched "constraint query finds nothing: $query"
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

# Asynchronous inputs carry a bounded delay and no input delay, so that
# check is left out. Forwarded clocks leave on ports that carry their own
# generated clock, and are no endpoints.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable setup_report {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
}
# With CHECK_REPORT_OUT the names that this mode flags are written for a
# run in another mode. With CHECK_OTHER_REPORT a pin of a register that has
# no clock in this mode, such as an observe register whose gate the test
# mode alone opens, passes where that other mode's run did not flag it.
set other_flagged {}
if {[info exists ::env(CHECK_OTHER_REPORT)] && $::env(CHECK_OTHER_REPORT) ne ""} {
  set file [open $::env(CHECK_OTHER_REPORT)]
  set other_flagged [split [string trim [read $file]] \n]
  close $file
}
set flagged {}
set elsewhere 0
set kind ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq "" || $name in $clock_ports} continue
  lappend flagged $name
  if {[info exists ::env(CHECK_OTHER_REPORT)] && [regexp {^(.*)/(D|SCD|CLK)$} $name -> register pin]} {
    set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/CLK]
    if {[llength $clock_pin] && ![llength [get_property $clock_pin clocks]] && $name ni $other_flagged} {
      incr elsewhere
      continue
    }
  }
  fail setup "$name: $kind"
}
if {[info exists ::env(CHECK_REPORT_OUT)] && $::env(CHECK_REPORT_OUT) ne ""} {
  set file [open $::env(CHECK_REPORT_OUT) w]
  puts $file [join $flagged \n]
  close $file
}
if {$elsewhere} {
  puts "check_flow: $elsewhere pins of registers with no clock in this mode are timed in the other mode"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    lappend fixed $inst
  }
}

foreach inst $fixed {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    fail macro "$name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail macro "$name has orientation [$inst getOrient], and only R0 and MX are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  foreach other $fixed {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macro "$name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail grid "$net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_flow: FAIL ([llength $failures] faults: [lsort -unique $failures])"
  exit 1
}
puts "check_flow: PASS"
