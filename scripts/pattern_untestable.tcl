#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# pattern_untestable.tcl   Untestable faults proved again from the netlist
# ----------------------------------------------------------------------------

# A fault is proved untestable when the test-mode constants tie its site
# to the stuck value (or, for a transition, to any value), or when its
# effect, propagated in three values with every free input and every
# register unknown, reaches no pin of a register, latch, clock gate, macro
# or output pad. Both rules over-approximate what a pattern can do, so a
# fault that they prove has no test; one they leave is reported unproved.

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

set constants {}
foreach line [read_lines $patterns] {
  if {[regexp {^constant (\S+) ([01])$} $line -> port bit]} {
    lappend constants $port $bit
  }
  if {[regexp {^pattern } $line]} {
    break
  }
}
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
      if {$cell eq "sg13g2_antennanp"} {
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
      set verdict "not proved: the effect reaches $observer"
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
