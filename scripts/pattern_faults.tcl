#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# pattern_faults.tcl   Fault sample injected into a netlist copy
# ----------------------------------------------------------------------------

proc fail {text} {
  puts "pattern_faults: FAIL $text"
  exit 1
}

proc usage {} {
  puts stderr "usage: pattern_faults.tcl sample FAULTS MODEL CLASS COUNT SEED OUT"
  puts stderr "       pattern_faults.tcl inject NETLIST MODELS SAMPLE OUT_NETLIST OUT_SVH"
  puts stderr "       pattern_faults.tcl random NETLIST MODELS MODEL COUNT SEED OUT"
  exit 2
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

proc write_text {path text} {
  set file [open $path.part w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.part $path
}

# ----------------------------------------------------------------------------
# Fault lists
# ----------------------------------------------------------------------------

# One fault a line: site (instance/pin or net), model and class, with any
# further words kept as the claim. Models are sa0, sa1, str and stf; the
# longer spellings are read as well. A comma-separated file with a header
# line is read by its columns: site and value, and the class from a class
# column, or detected where a pattern column names the detecting pattern,
# or untestable where a proof column gives the proof.
proc model_name {word} {
  set word [string tolower $word]
  switch -regexp -- $word {
    {^(sa0|sa-0|s-a-0|stuck-at-0|stuck0|stuck_at_0)$} { return sa0 }
    {^(sa1|sa-1|s-a-1|stuck-at-1|stuck1|stuck_at_1)$} { return sa1 }
    {^(str|slow-to-rise|slow_to_rise|rise)$}          { return str }
    {^(stf|slow-to-fall|slow_to_fall|fall)$}          { return stf }
  }
  return ""
}

proc read_faults {path} {
  set faults {}
  set number 0
  set columns {}
  foreach line [read_lines $path] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$number == 1 && [regexp {^[a-z_]+(,[a-z_]+)+$} $line]} {
      set columns [split $line ","]
      foreach needed {site value} {
        if {$needed ni $columns} {
          fail "$path: no column $needed in its header"
        }
      }
      if {"class" ni $columns && "pattern" ni $columns && "proof" ni $columns} {
        fail "$path: no class, pattern or proof column to give the class"
      }
      continue
    }
    if {[llength $columns]} {
      set fields [split $line ","]
      if {[llength $fields] < [llength $columns]} {
        fail "$path:$number: [llength $fields] fields, not [llength $columns]: $line"
      }
      foreach column $columns field $fields {
        set row($column) $field
      }
      set site $row(site)
      set model $row(value)
      if {[info exists row(class)]} {
        set class $row(class)
        set claim [lmap column {reason kind} {expr {[info exists row($column)] ? $row($column) : [continue]}}]
      } elseif {[info exists row(pattern)]} {
        set class detected
        set claim [list pattern $row(pattern)]
      } else {
        set class untestable
        set claim [list $row(proof)]
      }
      set claim [lmap word $claim {string map {" " _} $word}]
    } else {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] < 3} {
        fail "$path:$number: a fault takes a site, a model and a class: $line"
      }
      lassign $words site model class
      set claim [lrange $words 3 end]
    }
    set model [model_name $model]
    if {$model eq ""} {
      fail "$path:$number: unknown fault model in: $line"
    }
    set class [string tolower $class]
    if {$class ni {detected untestable aborted undetected}} {
      fail "$path:$number: unknown fault class in: $line"
    }
    lappend faults [list $site $model $class $claim]
  }
  return $faults
}

# Seeded sample of one class of one model's faults
proc sample {faults_path model class count seed out} {
  set models [expr {$model eq "stuck" ? {sa0 sa1} : $model eq "transition" ? {str stf} : [fail "unknown model $model"]}]
  set pool {}
  set total 0
  foreach fault [read_faults $faults_path] {
    incr total
    if {[lindex $fault 1] in $models && [lindex $fault 2] eq $class} {
      lappend pool $fault
    }
  }
  if {[llength $pool] == 0} {
    fail "$faults_path lists no $class $model fault"
  }
  expr {srand($seed)}
  set picked {}
  for {set index [expr {[llength $pool] - 1}]} {$index > 0 && [llength $picked] < $count} {incr index -1} {
    set other [expr {int(rand() * ($index + 1))}]
    set item [lindex $pool $other]
    lset pool $other [lindex $pool $index]
    lset pool $index $item
    lappend picked $item
  }
  if {[llength $picked] < $count && [llength $pool] > 0} {
    lappend picked [lindex $pool 0]
  }
  set lines [list "# $class $model faults of [file tail $faults_path], seed $seed, [llength $picked] of [llength $pool]"]
  foreach fault $picked {
    lassign $fault site kind fault_class claim
    lappend lines [join [list $site $kind $fault_class {*}$claim] " "]
  }
  write_text $out "[join $lines \n]\n"
  puts "pattern_faults: [llength $picked] of [llength $pool] $class $model faults sampled from $total in\
        $faults_path (seed $seed)"
  if {[llength $picked] < $count} {
    fail "only [llength $picked] $class $model faults, $count asked for"
  }
}

# ----------------------------------------------------------------------------
# Cell ports from the simulation models
# ----------------------------------------------------------------------------

# direction(cell,pin) and width(cell,pin) for every module of the files
proc read_models {paths} {
  upvar 1 direction direction width width
  foreach path $paths {
    set module ""
    foreach line [read_lines $path] {
      if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
        continue
      }
      if {$module ne "" && [regexp {^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);} \
                              $line -> kind range msb lsb names]} {
        foreach name [split $names ","] {
          set name [string trim $name]
          if {$name eq ""} {
            continue
          }
          set direction($module,$name) $kind
          set width($module,$name) [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
        }
      }
      if {[regexp {^\s*endmodule} $line]} {
        set module ""
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist statements
# ----------------------------------------------------------------------------

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name]} {
    return $name
  }
  return "\\$name "
}

# statements, and at(instance) = {index cell} for every cell instance
proc read_statements {netlist} {
  upvar 1 statements statements at at
  set file [open $netlist]
  set statements [split [read $file] ";"]
  close $file
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell name]} {
      set at([string trimleft $name "\\"]) [list $index $cell]
    }
    incr index
  }
  if {[array size at] == 0} {
    fail "no cell instances in $netlist"
  }
}

# Connection of one pin in a statement: the text between its parentheses,
# and where that text starts and ends
proc pin_connection {statement pin} {
  if {![regexp -indices {^\s*\S+\s+(?:\\\S+|\S+)\s*\(} $statement head]} {
    return ""
  }
  if {![regexp -indices -start [lindex $head 1] "\\.$pin\\s*\\(" $statement match]} {
    return ""
  }
  set start [expr {[lindex $match 1] + 1}]
  set depth 1
  for {set end $start} {$end < [string length $statement]} {incr end} {
    set char [string index $statement $end]
    if {$char eq "\\"} {
      # An escaped name runs to white space and may hold parentheses
      while {$end < [string length $statement] && ![string is space [string index $statement $end]]} {
        incr end
      }
      continue
    }
    if {$char eq "("} {
      incr depth
    } elseif {$char eq ")"} {
      incr depth -1
      if {$depth == 0} {
        return [list [string range $statement $start [expr {$end - 1}]] $start [expr {$end - 1}]]
      }
    }
  }
  return ""
}

# Elements of a concatenation, most significant first
proc elements {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\{"} {
    return [list $text]
  }
  set inner [string range $text 1 end-1]
  set items {}
  set item ""
  set escaped 0
  foreach char [split $inner ""] {
    if {$escaped && [string is space $char]} {
      set escaped 0
    }
    if {$char eq "\\"} {
      set escaped 1
    }
    if {$char eq "," && !$escaped} {
      lappend items [string trim $item]
      set item ""
    } else {
      append item $char
    }
  }
  lappend items [string trim $item]
  return $items
}

# An escaped name ends at white space, so it keeps a blank after it
proc spaced {net} {
  set net [string trim $net]
  return [expr {[string index $net 0] eq "\\" ? "$net " : $net}]
}

proc net_reference {net} {
  set net [string trim $net]
  if {[string index $net 0] eq "\\"} {
    return "dut.$net "
  }
  if {[regexp {^[0-9]+'[bh][0-9a-fA-F]+$} $net]} {
    return ""
  }
  return "dut.$net"
}

# ----------------------------------------------------------------------------
# inject: pin faults isolated on nets of their own, and the force tasks
# ----------------------------------------------------------------------------

# A force on a cell's input pin acts on the whole net in the simulator, so
# every sampled input pin is moved onto a net of its own, driven from the
# original net by an assignment. The fault then forces that net alone.
proc inject {netlist models sample_path out_netlist out_svh} {
  read_models $models
  read_statements $netlist
  set faults {}
  foreach line [read_lines $sample_path] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend faults [regexp -all -inline {\S+} $line]
    }
  }
  set added {}
  set cases_apply {}
  set cases_sample {}
  set names {}
  set kinds {}
  set id 0
  set isolated 0
  set claims {}
  foreach fault $faults {
    lassign $fault site model
    set model [model_name $model]
    set claim [lsearch -exact $fault pattern]
    lappend claims [expr {$claim >= 3 ? [lindex $fault [expr {$claim + 1}]] : -1}]
    if {[regexp {^(.+)/([A-Za-z0-9_]+)(?:\[(\d+)\])?$} $site -> instance pin bit]} {
      if {![info exists at($instance)]} {
        fail "fault $id: no instance $instance in $netlist"
      }
      lassign $at($instance) index cell
      if {![info exists direction($cell,$pin)]} {
        fail "fault $id: $cell has no pin $pin in the cell models"
      }
      set statement [lindex $statements $index]
      set connection [pin_connection $statement $pin]
      if {$connection eq ""} {
        fail "fault $id: $site is not connected"
      }
      lassign $connection text start end
      set items [elements $text]
      if {$bit eq ""} {
        if {[llength $items] != 1} {
          fail "fault $id: $site names a bus pin without its bit"
        }
        set item 0
      } else {
        set item [expr {$width($cell,$pin) - 1 - $bit}]
        if {$item < 0 || $item >= [llength $items]} {
          fail "fault $id: $site is outside its pin's [llength $items] bits"
        }
      }
      set net [lindex $items $item]
      if {$net eq ""} {
        fail "fault $id: $site is not connected"
      }
      if {$direction($cell,$pin) eq "input"} {
        set own "pattern_fault_$id"
        lset items $item $own
        set joined [expr {[llength $items] == 1 ? $own : "\{[join [lmap item $items {spaced $item}] {, }]\}"}]
        set statement [string replace $statement $start $end $joined]
        lset statements $index $statement
        lappend added " wire $own;" " assign $own = [spaced $net];"
        set reference "dut.$own"
        incr isolated
      } else {
        set reference [net_reference $net]
      }
    } else {
      set reference [net_reference [verilog_name $site]]
    }
    if {$reference eq ""} {
      fail "fault $id: $site is a constant"
    }
    lappend cases_apply "    $id: if (value) force $reference = 1'b1; else force $reference = 1'b0;"
    lappend cases_clear "    $id: release $reference;"
    lappend cases_sample "    $id: return $reference;"
    lappend names "\"$site\""
    lappend kinds "\"$model\""
    incr id
  }

  # The added nets go before the module's end
  set text [join $statements ";"]
  set end [string last "endmodule" $text]
  if {$end < 0} {
    fail "no endmodule in $netlist"
  }
  set text "[string range $text 0 [expr {$end - 1}]][join $added \n]\n[string range $text $end end]"
  write_text $out_netlist $text

  set lines [list \
    "// Generated by scripts/pattern_faults.tcl from [file tail $sample_path]" \
    "localparam int FAULT_COUNT = $id;" \
    "string fault_name \[FAULT_COUNT\] = '{[join $names {, }]};" \
    "string fault_kind \[FAULT_COUNT\] = '{[join $kinds {, }]};" \
    "int fault_claim \[FAULT_COUNT\] = '{[join $claims {, }]};" \
    "task fault_apply(int id, bit value);" "  case (id)" {*}$cases_apply "  endcase" "endtask" \
    "task fault_clear(int id);" "  case (id)" {*}$cases_clear "  endcase" "endtask" \
    "function logic fault_sample(int id);" "  case (id)" {*}$cases_sample "  endcase" "  return 1'bx;" "endfunction"]
  write_text $out_svh "[join $lines \n]\n"
  puts "pattern_faults: $id faults, $isolated input pins moved onto nets of their own, in $out_netlist"
}

# ----------------------------------------------------------------------------
# random: a fault list of random pins, for the development runs
# ----------------------------------------------------------------------------

proc random_faults {netlist models model count seed out} {
  read_models $models
  read_statements $netlist
  expr {srand($seed)}
  set names [lsort [array names at]]
  set lines [list "# Random pins of [file tail $netlist] for the development runs, every one claimed detected"]
  set kinds [expr {$model eq "stuck" ? {sa0 sa1} : {str stf}}]
  set tries 0
  while {[llength $lines] <= $count && [incr tries] < 100 * $count} {
    set instance [lindex $names [expr {int(rand() * [llength $names])}]]
    lassign $at($instance) index cell
    if {![regexp {^sg13g2_(a|o|n|x|inv|buf|mux|sdf)} $cell]} {
      continue
    }
    regexp {^\s*\S+\s+(?:\\\S+|\S+)\s*\((.*)$} [lindex $statements $index] -> body
    set pins [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*[^ )]} $body]
    set pins [lmap {- pin} $pins {set pin}]
    if {[llength $pins] == 0} {
      continue
    }
    set pin [lindex $pins [expr {int(rand() * [llength $pins])}]]
    lappend lines "$instance/$pin [lindex $kinds [expr {int(rand() * 2)}]] detected"
  }
  write_text $out "[join $lines \n]\n"
  puts "pattern_faults: [expr {[llength $lines] - 1}] random $model faults in $out"
}

set command [lindex $argv 0]
set arguments [lrange $argv 1 end]
switch -- $command {
  sample {
    if {[llength $arguments] != 6} usage
    sample {*}$arguments
  }
  inject {
    if {[llength $arguments] != 5} usage
    inject {*}$arguments
  }
  random {
    if {[llength $arguments] != 6} usage
    random_faults {*}$arguments
  }
  default usage
}
