# ----------------------------------------------------------------------------
# check_clock_tree.tcl   Core clock skew, trunk balance and link insertion delay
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
foreach name {core_clk_skew_ns core_clk_tap_spread_ns link_clk_insertion_ns} {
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

# Clock gates are part of the tree, and the registers behind them are sinks
proc clock_gate {cell} {
  return [string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]
}

set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[clocked_by $pin core_clk] && ![clock_gate [get_cells -of_objects $pin]]} {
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
# Core clock trunk balance
# ----------------------------------------------------------------------------

# The flow balances the trunk's taps on the placement estimate only, so the
# balance is measured again here with the parasitics read above. A tap's
# middle lies halfway between its earliest and latest register. Its macro
# clock pins are shown beside it, because the flow delays them to that
# middle.
array set core_sink {}
foreach pin $sinks {
  set core_sink([get_full_name $pin]) 1
}
array set macro_inst {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_inst([string map {\\ {}} [$inst getName]]) 1
  }
}

# Register and macro clock pins below a trunk node, through the buffers and
# inverters of the tree. The list is empty where another trunk node lies
# below, as the node is then no tap. Loads that are no core_clk sink, such
# as the test input of a clock mux, are left out.
proc trunk_loads {node} {
  set registers {}
  set macros {}
  set output [get_pins -of_objects [get_cells $node] -filter direction==output]
  set frontier [get_pins -of_objects [get_nets -of_objects $output] -filter direction==input]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[regexp {^clkcore_[01]+$} $name]} {
        return {}
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || [clock_gate $cell]} {
        set output [get_pins -of_objects $cell -filter direction==output]
        lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter direction==input]
      } elseif {![info exists ::core_sink([get_full_name $pin])]} {
        continue
      } elseif {[info exists ::macro_inst($name)]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    set frontier $next
  }
  return [list $registers $macros]
}

# Taps
set middles {}
foreach node [lsort [lmap cell [get_cells -quiet clkcore_*] {get_full_name $cell}]] {
  if {![regexp {^clkcore_[01]+$} $node]} {
    continue
  }
  set loads [trunk_loads $node]
  if {[llength $loads] == 0} {
    continue
  }
  lassign $loads registers macros
  if {[llength $registers] == 0} {
    fail "tap $node reaches no core_clk registers"
    continue
  }
  set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
  set early  [tcl::mathfunc::min {*}$arrivals]
  set late   [tcl::mathfunc::max {*}$arrivals]
  set middle [expr {($early + $late) / 2}]
  dict set middles $node $middle
  set input [get_pins $node/[expr {[clock_gate [get_cells $node]] ? "CLK" : "A"}]]
  set line [format "clock_tree: tap %-15s input %.3f ns, %3d registers %.3f to %.3f ns, middle %.3f ns" $node \
    [get_property $input arrival_max_rise] [llength $registers] $early $late $middle]
  if {[llength $macros]} {
    set arrivals [lmap pin $macros {get_property $pin arrival_max_rise}]
    append line [format ", %d macro pins %.3f to %.3f ns" [llength $macros] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $line
}

# Spread of the tap middles
if {[dict size $middles] == 0} {
  fail "no core_clk trunk taps found"
} else {
  set order [lsort -real -stride 2 -index 1 $middles]
  lassign [lrange $order 0 1] first_tap first_middle
  lassign [lrange $order end-1 end] last_tap last_middle
  set tap_spread [expr {$last_middle - $first_middle}]
  puts [format "clock_tree: core_clk %d taps, middles %.3f ns at %s to %.3f ns at %s" [dict size $middles] \
    $first_middle $first_tap $last_middle $last_tap]
  puts [format "clock_tree: figure core_clk_tap_spread_ns %.3f (limit %s)" $tap_spread $limit(core_clk_tap_spread_ns)]
  if {$tap_spread > $limit(core_clk_tap_spread_ns)} {
    fail [format "core_clk tap spread %.3f ns above %s ns" $tap_spread $limit(core_clk_tap_spread_ns)]
  }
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
  if {![clocked_by $pin link_clk] || [clock_gate [get_cells -of_objects $pin]]} {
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
