#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# pattern_untestable.tcl   Untestable faults proved again from the netlist
# ----------------------------------------------------------------------------

# A fault is proved untestable when the test-mode constants tie its site
# to the stuck value (or, for a transition, to any value), or when its
# effect, propagated in three values with every free input and every
# register unknown, reaches no pin of a register, latch, clock gate, macro
# or output pad. Both rules over-approximate what a pattern can do, so a
# fault that they prove has no test. The rest go to a solver on a miter of
# one capture; one that none proves is reported unproved.

if {[llength $argv] != 5} {
  puts stderr "usage: pattern_untestable.tcl NETLIST PATTERNS LIBERTY MODELS SAMPLE"
  exit 2
}
lassign $argv netlist patterns liberty models sample_path

proc fail {text} {
  puts "pattern_untestable: FAIL $text"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

# ----------------------------------------------------------------------------
# Cell logic from the Liberty file
# ----------------------------------------------------------------------------

# logic(cell) = {output {inputs} table}..., a truth table over the inputs
# with the first input as the most significant bit; sequential(cell) for
# every cell with a register, latch or gate inside
proc truth_table {function inputs} {
  set expression [string map {* " && " & " && " + " || " | " || " ^ " ^ " ! " !"} $function]
  foreach input [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $inputs] {
    regsub -all "\\m$input\\M" $expression "\$value($input)" expression
  }
  set table {}
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set index 0
    foreach input $inputs {
      set value($input) [expr {($row >> ($count - 1 - $index)) & 1}]
      incr index
    }
    lappend table [expr {!!([expr $expression])}]
  }
  return $table
}

set cell ""
set pin ""
foreach line [read_lines $liberty] {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    set direction_of {}
    set function_of {}
    continue
  }
  if {$cell eq ""} {
    continue
  }
  if {[regexp {^\s*(ff|latch|statetable|clock_gating_integrated_cell)\M} $line]} {
    set sequential($cell) 1
  }
  if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
    set pin_direction($cell,$pin) $direction
    lappend cell_pins($cell) $pin
  }
  if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    set pin_function($cell,$pin) $function
    if {[regexp {IQ|int_} $function]} {
      set sequential($cell) 1
    }
  }
}
foreach cell [array names cell_pins] {
  if {[info exists sequential($cell)]} {
    continue
  }
  set inputs [lmap pin $cell_pins($cell) {expr {$pin_direction($cell,$pin) eq "input" ? $pin : [continue]}}]
  set logic($cell) {}
  foreach pin $cell_pins($cell) {
    if {$pin_direction($cell,$pin) eq "output" && [info exists pin_function($cell,$pin)]} {
      lappend logic($cell) $pin $inputs [truth_table $pin_function($cell,$pin) $inputs]
    }
  }
  set inputs_of($cell) $inputs
}
if {![info exists logic(sg13g2_nand2_1)]} {
  fail "no combinational cells read from $liberty"
}

# Pad and macro pins from the simulation models
foreach path $models {
  set module ""
  foreach line [read_lines $path] {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      continue
    }
    if {$module ne "" && [regexp {^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);} \
                            $line -> kind range msb lsb names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$name ne "" && ![info exists pin_direction($module,$name)]} {
          set pin_direction($module,$name) $kind
          set pin_width($module,$name) [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

proc elements {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\{"} {
    return [list $text]
  }
  set items {}
  foreach item [split [string range $text 1 end-1] ","] {
    lappend items [string trim $item]
  }
  return $items
}

set file [open $netlist]
set text [read $file]
close $file
set instances 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  if {$cell eq "module"} {
    continue
  }
  set name [string trimleft $name "\\"]
  set cell_of($name) $cell
  incr instances
  foreach {-> pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(((?:\\\S+ |[^()])*?)\)} $body] {
    set items [elements $connection]
    set width [llength $items]
    set bit [expr {$width - 1}]
    foreach net $items {
      set net [string trimleft [string trim $net] "\\"]
      set pin_name [expr {$width == 1 ? $pin : "$pin\[$bit\]"}]
      incr bit -1
      if {$net eq ""} {
        continue
      }
      set net_of($name,$pin_name) $net
      if {![info exists pin_direction($cell,$pin)]} {
        fail "no direction known for $cell pin $pin ($name)"
      }
      if {$pin_direction($cell,$pin) ne "output"} {
        lappend loads($net) [list $name $pin_name]
      } else {
        set driver($net) [list $name $pin_name]
      }
      lappend pins_of($name) $pin_name
    }
  }
}
if {$instances == 0} {
  fail "no instances read from $netlist"
}

# ----------------------------------------------------------------------------
# Test-mode constants
# ----------------------------------------------------------------------------

# value(net) holds 0 or 1 for a constant net; every other net is unknown
proc value {net} {
  if {[info exists ::value($net)]} {
    return $::value($net)
  }
  if {[regexp {^1'b([01])$} $net -> bit]} {
    return $bit
  }
  return X
}

# Outputs of a combinational cell for given input values, in three values
proc evaluate {cell values} {
  set result {}
  foreach {output inputs table} $::logic($cell) {
    set rows {0}
    foreach value $values {
      set next {}
      foreach row $rows {
        if {$value eq "X"} {
          lappend next [expr {$row * 2}] [expr {$row * 2 + 1}]
        } else {
          lappend next [expr {$row * 2 + $value}]
        }
      }
      set rows $next
    }
    set seen [lsort -unique [lmap row $rows {lindex $table $row}]]
    lappend result $output [expr {[llength $seen] == 1 ? $seen : "X"}]
  }
  return $result
}

# Outputs of a combinational cell that the inputs marked D can change, for
# some value of its other unknown inputs
proc sensitive {cell values} {
  set result {}
  set count [llength $values]
  foreach {output inputs table} $::logic($cell) {
    set free {}
    set effect {}
    set fixed 0
    set index 0
    foreach value $values {
      set weight [expr {1 << ($count - 1 - $index)}]
      if {$value eq "D"} {
        lappend effect $weight
      } elseif {$value eq "X"} {
        lappend free $weight
      } else {
        incr fixed [expr {$value * $weight}]
      }
      incr index
    }
    set changes 0
    for {set choice 0} {$choice < (1 << [llength $free]) && !$changes} {incr choice} {
      set base $fixed
      set bit 0
      foreach weight $free {
        if {($choice >> $bit) & 1} {
          incr base $weight
        }
        incr bit
      }
      set seen {}
      for {set other 0} {$other < (1 << [llength $effect])} {incr other} {
        set row $base
        set bit 0
        foreach weight $effect {
          if {($other >> $bit) & 1} {
            incr row $weight
          }
          incr bit
        }
        lappend seen [lindex $table $row]
      }
      set changes [expr {[llength [lsort -unique $seen]] > 1}]
    }
    if {$changes} {
      lappend result $output
    }
  }
  return $result
}

proc input_values {name {unknown {}}} {
  set cell $::cell_of($name)
  set values {}
  foreach pin $::inputs_of($cell) {
    if {$pin in $unknown} {
      lappend values D
    } elseif {[info exists ::net_of($name,$pin)]} {
      lappend values [value $::net_of($name,$pin)]
    } else {
      lappend values X
    }
  }
  return $values
}

# The file's constants, and the inputs and scan_en that every pattern of
# the set holds at one value
set constants {}
set inputs {}
foreach line [read_lines $patterns] {
  if {[regexp {^constant (\S+) ([01])$} $line -> port bit]} {
    lappend constants $port $bit
  } elseif {[regexp {^input ?(.*)$} $line -> inputs]} {
  } elseif {[regexp {^in ([01]*)$} $line -> bits]} {
    foreach port $inputs bit [split $bits ""] {
      dict lappend held $port $bit
    }
  } elseif {[regexp {^scan_en ([01])$} $line -> bit]} {
    dict lappend held scan_en $bit
  }
}
set derived {}
dict for {port bits} $held {
  set values [lsort -unique $bits]
  if {[llength $values] == 1 && ![dict exists $constants $port]} {
    lappend constants $port $values
    lappend derived "$port $values"
  }
}
puts "pattern_untestable: held by every pattern of the set: [expr {[llength $derived] ? [join $derived {, }] : {none}}]"
if {![dict exists $constants test_mode]} {
  fail "$patterns holds no constant test_mode"
}

set work {}
foreach {port bit} $constants {
  set value($port) $bit
  lappend work $port
}
foreach name [array names cell_of] {
  if {[info exists logic($cell_of($name))] && [llength $inputs_of($cell_of($name))] == 0} {
    foreach {pin bit} [evaluate $cell_of($name) {}] {
      if {[info exists net_of($name,$pin)]} {
        set value($net_of($name,$pin)) $bit
        lappend work $net_of($name,$pin)
      }
    }
  }
}

# Input pads pass their port, and every combinational cell its function
proc propagate {work} {
  while {[llength $work]} {
    set next {}
    foreach net $work {
      if {![info exists ::loads($net)]} {
        continue
      }
      foreach load $::loads($net) {
        lassign $load name pin
        set cell $::cell_of($name)
        set outputs {}
        if {[regexp {^sg13g2_IOPad(In|InOut)} $cell] && $pin eq "pad" && [info exists ::net_of($name,p2c)]} {
          set outputs [list p2c [value $net]]
        } elseif {[info exists ::logic($cell)]} {
          set outputs [evaluate $cell [input_values $name]]
        }
        foreach {output bit} $outputs {
          if {$bit ne "X" && [info exists ::net_of($name,$output)] && ![info exists ::value($::net_of($name,$output))]} {
            set ::value($::net_of($name,$output)) $bit
            lappend next $::net_of($name,$output)
          }
        }
      }
    }
    set work $next
  }
}
propagate $work
puts "pattern_untestable: [array size value] nets constant in test mode\
      ([join [lmap {port bit} $constants {set text "$port $bit"}] {, }])"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# A register outside the chains whose outputs drive nothing, such as a spare
# flip-flop, can show no effect
proc unloaded_register {name} {
  set cell $::cell_of($name)
  if {![info exists ::sequential($cell)] || [regexp {^sg13g2_sdf} $cell]} {
    return 0
  }
  foreach pin $::cell_pins($cell) {
    if {$::pin_direction($cell,$pin) eq "output" && [info exists ::net_of($name,$pin)] &&
        [info exists ::loads($::net_of($name,$pin))]} {
      return 0
    }
  }
  return 1
}

# The effect of a fault from a net, or from one input pin alone: returns
# the first observing pin it reaches, or "" with the count of cells it
# passed through
proc reaches {start_net start_pin} {
  set passed 0
  if {$start_pin ne ""} {
    set work {}
    set pending [list $start_pin]
  } else {
    set work [list $start_net]
    set pending {}
    set carries($start_net) 1
  }
  while {[llength $work] || [llength $pending]} {
    set loads $pending
    set pending {}
    foreach net $work {
      if {[info exists ::loads($net)]} {
        lappend loads {*}$::loads($net)
      }
    }
    set work {}
    foreach load $loads {
      lassign $load name pin
      set cell $::cell_of($name)
      if {$cell eq "sg13g2_antennanp" || [unloaded_register $name]} {
        continue
      }
      if {[regexp {^sg13g2_IOPad(In|InOut)} $cell] && $pin eq "pad"} {
        set outputs [list p2c]
      } elseif {[info exists ::logic($cell)]} {
        set unknown {}
        foreach input $::inputs_of($cell) {
          if {([info exists ::net_of($name,$input)] && [info exists carries($::net_of($name,$input))]) ||
              ($start_pin ne "" && $name eq [lindex $start_pin 0] && $input eq [lindex $start_pin 1])} {
            lappend unknown $input
          }
        }
        set outputs [sensitive $cell [input_values $name $unknown]]
      } else {
        return [list "$name/$pin" $passed]
      }
      incr passed
      foreach output $outputs {
        if {[info exists ::net_of($name,$output)] && ![info exists carries($::net_of($name,$output))]} {
          set carries($::net_of($name,$output)) 1
          lappend work $::net_of($name,$output)
        }
      }
    }
  }
  return [list "" $passed]
}

# Nets that carry a clock pulse: from the clock pads through buffers,
# inverters, delay cells, clock muxes and clock gates
proc mark_clock_nets {ports} {
  array unset ::clock_net
  set work {}
  foreach name [array names ::cell_of] {
    if {[regexp {^sg13g2_IOPadIn} $::cell_of($name)] && [info exists ::net_of($name,pad)] &&
        [lsearch -exact $ports $::net_of($name,pad)] >= 0 && [info exists ::net_of($name,p2c)]} {
      set ::clock_net($::net_of($name,p2c)) 1
      lappend work $::net_of($name,p2c)
    }
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {![info exists ::loads($net)]} {
      continue
    }
    foreach load $::loads($net) {
      lassign $load name pin
      set cell $::cell_of($name)
      set output ""
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell] && $pin eq "A"} {
        set output [expr {[info exists ::net_of($name,X)] ? "X" : "Y"}]
      } elseif {[regexp {^sg13g2_mux2} $cell] && $pin in {A0 A1}} {
        set output X
      } elseif {[regexp {^sg13g2_slgcp} $cell] && $pin eq "CLK"} {
        set output GCLK
      }
      if {$output ne "" && [info exists ::net_of($name,$output)] && ![info exists ::clock_net($::net_of($name,$output))]} {
        set ::clock_net($::net_of($name,$output)) 1
        lappend work $::net_of($name,$output)
      }
    }
  }
  return [array size ::clock_net]
}

# ----------------------------------------------------------------------------
# Miter of one capture, for the faults that the rules above leave
# ----------------------------------------------------------------------------

# The good and the faulty netlist share every register's state before the
# pulse, every free input (scan_en and rst_n among them) and every macro
# output. A scan flop's next state is its reset, its scan or data input or
# its old value, as the pulse reaches it through buffers, muxes and clock
# gates; a macro input counts where the macro's enable can be set, and an
# output pad where the set strobes its outputs. The solver then looks for
# a state and inputs that give the two netlists a different next state. No
# such capture means the fault is redundant. Registers outside the chains
# are unknown to the test and observe nothing, and effects after the pulse
# edge are left out, as in the pattern generator.
interp recursionlimit {} 20000
set solver_seconds 120

proc smt_parse_or {} {
  set left [smt_parse_xor]
  while {[lindex $::tokens $::token] in {+ |}} {
    incr ::token
    set left "(or $left [smt_parse_xor])"
  }
  return $left
}

proc smt_parse_xor {} {
  set left [smt_parse_and]
  while {[lindex $::tokens $::token] eq "^"} {
    incr ::token
    set left "(xor $left [smt_parse_and])"
  }
  return $left
}

proc smt_parse_and {} {
  set left [smt_parse_unary]
  while {[lindex $::tokens $::token] in {* &}} {
    incr ::token
    set left "(and $left [smt_parse_unary])"
  }
  return $left
}

proc smt_parse_unary {} {
  set word [lindex $::tokens $::token]
  incr ::token
  switch -- $word {
    ! { return "(not [smt_parse_unary])" }
    ( {
      set inner [smt_parse_or]
      if {[lindex $::tokens $::token] ne ")"} {
        error "unbalanced function"
      }
      incr ::token
      return $inner
    }
    0 { return false }
    1 { return true }
  }
  if {![dict exists $::smt_terms $word]} {
    error "function names unknown pin $word"
  }
  return [dict get $::smt_terms $word]
}

# A Liberty function with its pins replaced by terms
proc smt_function {function terms} {
  set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()01]} $function]
  set ::token 0
  set ::smt_terms $terms
  return [smt_parse_or]
}

proc smt_symbol {net copy frame} {
  if {![dict exists $::smt_ids $net]} {
    dict set ::smt_ids $net [dict size $::smt_ids]
  }
  return "$copy${frame}_[dict get $::smt_ids $net]"
}

# Term of a net in the good (g) or faulty (f) netlist, in the launch
# frame (1) or the frame that the capture pulse samples (2). Only frame 2
# has a faulty copy. In frame 2 a scan flop holds its next state from
# frame 1 where two frames are built, and is free otherwise.
proc term {net copy frame} {
  if {$copy eq "f" && ![info exists ::cone($net)]} {
    set copy g
  }
  if {[regexp {^1'b([01])$} $net -> bit]} {
    return [expr {$bit ? "true" : "false"}]
  }
  if {$copy eq "f" && $net eq $::site_net && $::site_pin eq ""} {
    return $::stuck_term
  }
  if {$copy eq "g" && [info exists ::value($net)]} {
    return [expr {$::value($net) ? "true" : "false"}]
  }
  set symbol [smt_symbol $net $copy $frame]
  if {[info exists ::defined($symbol)]} {
    return $symbol
  }
  set ::defined($symbol) 1
  if {![info exists ::driver($net)]} {
    # Inputs are held through both frames
    set symbol [smt_symbol $net g 0]
    if {![info exists ::defined($symbol)]} {
      set ::defined($symbol) 1
      lappend ::smt "(declare-const $symbol Bool)"
    }
    return $symbol
  }
  lassign $::driver($net) name pin
  set cell $::cell_of($name)
  if {[info exists ::logic($cell)]} {
    set terms {}
    foreach input $::inputs_of($cell) {
      dict set terms $input [input_term $name $input $copy $frame]
    }
    set definition [smt_function $::pin_function($cell,$pin) $terms]
  } elseif {[regexp {^sg13g2_IOPad(In|InOut)} $cell]} {
    set definition [term $::net_of($name,pad) $copy $frame]
  } elseif {[regexp {^sg13g2_dll} $cell]} {
    # A lockup latch is open while the clock is low, before the pulse
    set definition "(and [input_term $name RESET_B $copy $frame] [input_term $name D $copy $frame])"
    if {$pin eq "Q_N"} {
      set definition "(not $definition)"
    }
  } elseif {[regexp {^sg13g2_sdf} $cell] && $frame == 2 && $::two_frames} {
    set definition [next_state $name g 1]
    if {$pin eq "Q_N"} {
      set definition "(not $definition)"
    }
  } elseif {[regexp {^sg13g2_(s?df)} $cell] || [regexp {^RM_} $cell]} {
    # Launch-frame state, registers outside the chains and macro outputs
    # are free, and shared by both copies
    set symbol [smt_symbol $net g $frame]
    set ::defined($symbol) 1
    lappend ::smt "(declare-const $symbol Bool)"
    return $symbol
  } elseif {[regexp {^sg13g2_slgcp} $cell]} {
    set definition false
  } else {
    error "no model of $cell for $name"
  }
  lappend ::smt "(declare-const $symbol Bool)" "(assert (= $symbol $definition))"
  return $symbol
}

proc input_term {name pin copy frame} {
  if {$copy eq "f" && $::site_pin eq [list $name $pin]} {
    return $::stuck_term
  }
  if {![info exists ::net_of($name,$pin)]} {
    error "$name/$pin is not connected"
  }
  return [term $::net_of($name,$pin) $copy $frame]
}

# A scan flop after the pulse of a frame
proc next_state {name copy frame} {
  set old [term $::net_of($name,Q) g $frame]
  return "(ite [input_term $name RESET_B $copy $frame] (ite [pulse_input $name CLK $copy $frame]\
    (ite [input_term $name SCE $copy $frame] [input_term $name SCD $copy $frame] [input_term $name D $copy $frame])\
    $old) false)"
}

# Whether the pulse of a frame reaches a clock net
proc pulse {net copy frame} {
  if {$copy eq "f" && ![info exists ::cone($net)]} {
    set copy g
  }
  if {$copy eq "f" && $net eq $::site_net && $::site_pin eq ""} {
    return false
  }
  if {[info exists ::pulse_of($net,$copy,$frame)]} {
    return $::pulse_of($net,$copy,$frame)
  }
  if {![info exists ::driver($net)]} {
    error "clock net $net has no driver"
  }
  lassign $::driver($net) name pin
  set cell $::cell_of($name)
  set clock_input ""
  if {[regexp {^sg13g2_IOPadIn} $cell]} {
    set port $::net_of($name,pad)
    if {$port eq "core_clk"} {
      set result true
    } elseif {[info exists ::value($port)]} {
      set result false
    } else {
      error "clock from port $port"
    }
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    set clock_input A
  } elseif {[regexp {^sg13g2_mux2} $cell]} {
    # A select that the constants hold traces the chosen clock alone, since
    # the other may come from a register (the panel clock divider)
    set select [input_term $name S $copy $frame]
    if {$select eq "true"} {
      set result [pulse_input $name A1 $copy $frame]
    } elseif {$select eq "false"} {
      set result [pulse_input $name A0 $copy $frame]
    } else {
      set result "(ite $select [pulse_input $name A1 $copy $frame] [pulse_input $name A0 $copy $frame])"
    }
  } elseif {[regexp {^sg13g2_slgcp} $cell]} {
    set result "(and (or [input_term $name GATE $copy $frame] [input_term $name SCE $copy $frame])\
      [pulse_input $name CLK $copy $frame])"
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    set result false
  } else {
    error "clock through $cell $name"
  }
  if {$clock_input ne ""} {
    set result [pulse_input $name $clock_input $copy $frame]
  }
  set ::pulse_of($net,$copy,$frame) $result
  return $result
}

proc pulse_input {name pin copy frame} {
  if {$copy eq "f" && $::site_pin eq [list $name $pin]} {
    return false
  }
  return [pulse $::net_of($name,$pin) $copy $frame]
}

# Nets that the fault can change before the pulse
proc fault_cone {net start_pin} {
  array unset ::cone
  set work {}
  set loads {}
  if {$start_pin ne ""} {
    set loads [list $start_pin]
  } else {
    set ::cone($net) 1
    set work [list $net]
  }
  set sinks {}
  while {[llength $work] || [llength $loads]} {
    foreach item $work {
      if {[info exists ::loads($item)]} {
        lappend loads {*}$::loads($item)
      }
    }
    set work {}
    foreach load $loads {
      lassign $load name pin
      set cell $::cell_of($name)
      set outputs {}
      if {[info exists ::logic($cell)] || [regexp {^sg13g2_(dll|slgcp)} $cell]} {
        set outputs [lmap output $::cell_pins($cell) {
          expr {$::pin_direction($cell,$output) eq "output" ? $output : [continue]}
        }]
      } elseif {[regexp {^sg13g2_IOPad(In|InOut)} $cell] && $pin eq "pad"} {
        set outputs p2c
      } else {
        lappend sinks [list $name $pin]
      }
      foreach output $outputs {
        if {[info exists ::net_of($name,$output)] && ![info exists ::cone($::net_of($name,$output))]} {
          set ::cone($::net_of($name,$output)) 1
          lappend work $::net_of($name,$output)
        }
      }
    }
    set loads {}
  }
  return $sinks
}

# Returns unsat, sat, unknown or an error text
proc solve {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  if {[catch {exec z3 -smt2 -T:$::solver_seconds $path} result]} {
    return [lindex [split $result "\n"] 0]
  }
  return [string trim $result]
}

# The site at a stuck value in the frame of the capture pulse: unsat, sat
# or the reason no miter was built. A transition fault also needs the
# site at the stuck value in the launch frame, before the launch pulse.
proc miter {net start_pin stuck observe_outputs transition launch path} {
  set ::site_net $net
  set ::site_pin $start_pin
  set ::stuck_term [expr {$stuck ? "true" : "false"}]
  set ::two_frames $transition
  set ::smt {}
  set ::smt_ids {}
  array unset ::defined
  array unset ::pulse_of
  set sinks [fault_cone $net $start_pin]
  set differences {}
  set seen {}
  if {[catch {
    foreach sink $sinks {
      lassign $sink name pin
      set cell $::cell_of($name)
      if {[dict exists $seen $name]} {
        continue
      }
      if {[regexp {^sg13g2_sdf} $cell]} {
        dict set seen $name 1
        lappend differences "(distinct [next_state $name g 2] [next_state $name f 2])"
      } elseif {[regexp {^RM_} $cell]} {
        set side [string index $pin 0]
        dict set seen $name 1
        set changed {}
        foreach other $::pins_of($name) {
          if {[string index $other 0] eq $side && $::pin_direction($cell,[regsub {\[\d+\]$} $other ""]) eq "input"} {
            lappend changed "(distinct [input_term $name $other g 2] [input_term $name $other f 2])"
          }
        }
        foreach copy {g f} {
          set enable($copy) "(ite [input_term $name ${side}_BIST_EN $copy 2] [input_term $name ${side}_BIST_MEN $copy 2]\
            [input_term $name ${side}_MEN $copy 2])"
        }
        lappend differences "(and (or $enable(g) $enable(f)) (or false [join $changed]))"
      } elseif {[regexp {^sg13g2_IOPadOut} $cell]} {
        if {$observe_outputs} {
          lappend differences "(distinct [input_term $name c2p g 2] [input_term $name c2p f 2])"
        }
      } elseif {[info exists ::sequential($cell)] && ![regexp {^sg13g2_(dll|slgcp)} $cell]} {
        # Registers outside the chains observe nothing
      } elseif {[regexp {^sg13g2_(dll|slgcp)} $cell] || $cell eq "sg13g2_antennanp"} {
      } else {
        error "no observation model of $cell for $name"
      }
    }
    if {$transition && $launch} {
      set launch_value [expr {$start_pin ne "" ? [input_term {*}$start_pin g 1] : [term $net g 1]}]
      lappend ::smt "(assert (= $launch_value $::stuck_term))"
    }
  } reason]} {
    return "no miter: $reason"
  }
  if {[llength $differences] == 0} {
    return unsat
  }
  lappend ::smt "(assert (or [join $differences]))" "(check-sat)"
  return [solve $path $::smt]
}

set model_name ""
foreach line [read_lines $patterns] {
  if {[regexp {^model (\S+)} $line -> model_name]} {
    break
  }
}
puts "pattern_untestable: [mark_clock_nets {core_clk link_clk spi_sclk}] nets carry a clock pulse"
set query [file rootname $sample_path].smt2

set faults 0
set proved 0
foreach line [read_lines $sample_path] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words site model class
  set claim [lrange $words 3 end]
  incr faults
  set model [string tolower $model]
  set stuck [expr {[regexp {^(sa|stuck).*0$} $model] ? 0 : [regexp {^(sa|stuck).*1$} $model] ? 1 : "T"}]
  set start_pin ""
  if {[regexp {^(.+)/([A-Za-z0-9_]+(?:\[\d+\])?)$} $site -> name pin]} {
    if {![info exists cell_of($name)]} {
      fail "no instance $name in $netlist"
    }
    set cell $cell_of($name)
    regsub {\[\d+\]$} $pin "" base
    if {![info exists pin_direction($cell,$base)]} {
      fail "$cell has no pin $pin"
    }
    if {![info exists net_of($name,$pin)]} {
      set verdict "proved blocked: the pin is not connected"
      incr proved
      puts "pattern_untestable: $site $model $verdict (generator: $claim)"
      continue
    }
    set net $net_of($name,$pin)
    if {$pin_direction($cell,$base) ne "output"} {
      set start_pin [list $name $pin]
    }
  } else {
    set net $site
  }
  set good [value $net]
  if {$good ne "X" && ($stuck eq "T" || $stuck == $good)} {
    set verdict "proved tied: the site holds $good in test mode"
  } else {
    lassign [reaches $net $start_pin] observer passed
    if {$observer eq ""} {
      set verdict "proved blocked: the effect dies after $passed cells"
    } else {
      # A slow rise holds the site at 0 from the launch frame into the
      # frame that the capture pulse samples
      set observed $stuck
      if {$stuck eq "T"} {
        set observed [expr {[regexp {^(str|slow.*rise|rise)$} $model] ? 0 : 1}]
      }
      # On a clock net the pulses themselves launch every transition. A
      # slow fall keeps the site high over the capture edge, so its loads
      # miss the capture pulse alone, which is what the faulty copy gives.
      # A slow rise delays the launch edge past the capture edge, which the
      # miter has no frame for.
      set clock_site [expr {$stuck eq "T" && [info exists ::clock_net($net)]}]
      if {$clock_site && $observed == 0} {
        set answer "a slow rise on a clock net has no model in the miter"
      } else {
        set answer [miter $net $start_pin $observed [expr {$model_name eq "stuck"}] [expr {$stuck eq "T"}] \
                      [expr {!$clock_site}] $query]
      }
      if {$answer eq "unsat"} {
        set verdict "proved redundant: no [expr {$stuck eq "T" ? "launch and capture" : "capture"}] tells the\
                     netlists apart (solver: unsat, $observer reached)"
      } elseif {$answer eq "sat"} {
        set verdict "not proved: the solver finds a test (disagreement)"
      } else {
        set verdict "not proved: $answer"
      }
    }
  }
  if {[string match "proved*" $verdict]} {
    incr proved
  }
  puts "pattern_untestable: $site $model $verdict (generator: $claim)"
}
if {$faults == 0} {
  fail "$sample_path holds no fault"
}
puts "pattern_untestable: $proved of $faults faults proved untestable"
if {$proved != $faults} {
  puts "pattern_untestable: FAIL [expr {$faults - $proved}] faults not proved"
  exit 1
}
puts "pattern_untestable: PASS"
