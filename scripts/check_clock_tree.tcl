# ----------------------------------------------------------------------------
# check_clock_tree.tcl   Core clock skew and link clock insertion delay
# ----------------------------------------------------------------------------

set failures 0
proc fail {text} {
  incr ::failures
  puts "clock_tree: FAIL $text"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set limits_file $::env(CHECK_LIMITS)
if {![file readable $limits_file]} {
  puts "clock_tree: FAIL no limits file $limits_file"
  exit 1
}
set file [open $limits_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([a-z_]+)\s+([0-9.]+)} $line -> name value]} {
    set limit($name) $value
  }
}
close $file
foreach name {core_clk_skew_ns link_clk_insertion_ns} {
  if {![info exists limit($name)]} {
    puts "clock_tree: FAIL $limits_file holds no $name"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at the slow corner, clocks propagated
# ----------------------------------------------------------------------------

set database $::env(CHECK_DATABASE)
if {$database eq "" || ![file exists $database]} {
  puts "clock_tree: FAIL no clock tree database (cts.odb or a routed one)"
  exit 1
}
puts "clock_tree: database $database"

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics from a SPEF, else extracted from the routed wires, else
# estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "clock_tree: parasitics from $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "clock_tree: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Pins reached by the clock alone: a register pin on another tree or on a
# generated clock has arrival properties of that clock
proc clocked_by {pin clock} {
  set names [lmap item [get_property $pin clocks] {get_name $item}]
  return [expr {$clock in $names}]
}

set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[clocked_by $pin core_clk]} {
    lappend sinks $pin
  }
}

# Every functional macro clock pin must be a core_clk sink. The BIST clock
# pins count where the clock reaches them.
set macro_pins 0
set sink_names [lmap pin $sinks {get_full_name $pin}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set pin  [get_pins $name]
    if {[clocked_by $pin core_clk]} {
      incr macro_pins
      if {$name ni $sink_names} {
        lappend sinks $pin
      }
    } elseif {![string match *BIST* $name]} {
      fail "macro clock pin $name is no core_clk sink"
    }
  }
}
if {$macro_pins == 0} {
  fail "no macro clock pins found"
}
puts "clock_tree: core_clk reaches [llength $sinks] clock pins, $macro_pins of them on macros"

# Earliest and latest arrival of the rising clock edge over a set of pins,
# with the SDC's early and late derates
proc clock_spread {pins} {
  set early_pin ""
  set late_pin  ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early_pin eq "" || $early < $early_least} {
      set early_least $early
      set early_pin   [get_full_name $pin]
    }
    if {$late_pin eq "" || $late > $late_most} {
      set late_most $late
      set late_pin  [get_full_name $pin]
    }
    if {![info exists late_least] || $late < $late_least} {
      set late_least     $late
      set late_least_pin [get_full_name $pin]
    }
  }
  return [list $early_least $early_pin $late_most $late_pin $late_least $late_least_pin]
}

# ----------------------------------------------------------------------------
# Core clock skew
# ----------------------------------------------------------------------------

# Skew is the spread of the late arrivals over every sink, which the late
# derate scales alike on every branch. The latest late less the earliest
# early arrival is printed beside it, as an upper bound with the derates
# on the shared trunk too.
lassign [clock_spread $sinks] early_least early_pin late_most late_pin late_least late_least_pin
set skew [expr {$late_most - $late_least}]
puts [format "clock_tree: core_clk latest   %.3f ns at %s" $late_most $late_pin]
puts [format "clock_tree: core_clk earliest %.3f ns at %s" $late_least $late_least_pin]
puts [format "clock_tree: core_clk earliest early arrival %.3f ns at %s" $early_least $early_pin]
puts [format "clock_tree: core_clk skew with derates on the shared trunk %.3f ns" [expr {$late_most - $early_least}]]
puts [format "clock_tree: figure core_clk_skew_ns %.3f (limit %s)" $skew $limit(core_clk_skew_ns)]
if {$skew > $limit(core_clk_skew_ns)} {
  fail [format "core_clk skew %.3f ns above %s ns" $skew $limit(core_clk_skew_ns)]
}

# ----------------------------------------------------------------------------
# Link clock insertion delay
# ----------------------------------------------------------------------------

# From the link_clk pad's input to every link register, the pad included.
# The arrival at the pad's input is the SDC's board driver into the bond
# pad and pad metal (about 2.1 ns at the slow corner on extracted wires),
# which lies off the chip, so it is taken off every arrival. Scan lockup
# latches on the link tree are left out, because they are transparent
# outside shift, where core_clk clocks them.
set link_pad_pin [get_pins -quiet u_pad_link_clk.u_pad/pad]
if {[llength $link_pad_pin] != 1} {
  puts "clock_tree: FAIL no link_clk pad input u_pad_link_clk.u_pad/pad"
  exit 1
}
set pad_arrival [get_property $link_pad_pin arrival_max_rise]
if {![string is double -strict $pad_arrival]} {
  puts "clock_tree: FAIL no link_clk arrival at the pad input"
  exit 1
}
puts [format "clock_tree: link_clk arrives at the pad input at %.3f ns (board driver), taken off below" $pad_arrival]
set link_sinks {}
set lockups    {}
foreach pin [all_registers -clock link_clk -clock_pins] {
  if {![clocked_by $pin link_clk]} {
    continue
  }
  if {[string match scan_lockup_* [get_full_name $pin]]} {
    lappend lockups $pin
  } else {
    lappend link_sinks $pin
  }
}
if {[llength $lockups]} {
  lassign [clock_spread $lockups] early_least early_pin late_most late_pin
  puts [format "clock_tree: link_clk reaches %d scan lockup latches, latest %.3f ns at %s" [llength $lockups] \
    $late_most $late_pin]
}
if {[llength $link_sinks] == 0} {
  fail "no link_clk registers found"
} else {
  lassign [clock_spread $link_sinks] early_least early_pin late_most late_pin
  puts [format "clock_tree: link_clk drives %d clock pins, earliest %.3f ns at %s" [llength $link_sinks] \
    $early_least $early_pin]
  puts [format "clock_tree: link_clk latest arrival from the port %.3f ns" $late_most]
  set insertion [expr {$late_most - $pad_arrival}]
  puts [format "clock_tree: figure link_clk_insertion_ns %.3f at %s (limit %s)" $insertion $late_pin \
    $limit(link_clk_insertion_ns)]
  if {$insertion > $limit(link_clk_insertion_ns)} {
    fail [format "link_clk insertion %.3f ns above %s ns" $insertion $limit(link_clk_insertion_ns)]
  }
}

if {$failures} {
  puts "clock_tree: FAIL $failures findings"
  exit 1
}
puts "clock_tree: PASS"
