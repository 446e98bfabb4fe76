# ----------------------------------------------------------------------------
# liberty_clock.tcl   Panel clock output in the hand-off's Liberty
# ----------------------------------------------------------------------------

set failures 0
proc fail {corner text} {
  incr ::failures
  puts "liberty_clock: FAIL $corner: $text"
}

# Body of the group that opens at the first brace from start
proc group_body {text start} {
  set open  [string first "\{" $text $start]
  set depth 1
  set index $open
  while {$depth} {
    set next_open  [string first "\{" $text [expr {$index + 1}]]
    set next_close [string first "\}" $text [expr {$index + 1}]]
    if {$next_close < 0} {
      return ""
    }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set index $next_open
    } else {
      incr depth -1
      set index $next_close
    }
  }
  return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
}

# Bodies of every group with this head, such as {timing()}
proc groups_of {text head} {
  set bodies {}
  set start 0
  while {[set found [string first $head $text $start]] >= 0} {
    set body [group_body $text $found]
    lappend bodies $body
    set start [expr {$found + [string length $body] + [string length $head]}]
  }
  return $bodies
}

proc attribute {text name} {
  if {[regexp "(?n)^\\s*$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

proc table_values {text table} {
  set start [string first "$table\(" $text]
  if {$start < 0} {
    return {}
  }
  regsub -all {[^0-9eE.,+-]} [regsub -all {\\\s*\n} [lindex [regexp -inline {values\(([^)]*)\)} [group_body $text $start]] 1] ""] "" numbers
  return [split $numbers ,]
}

# ============================================================================
# Each corner's Liberty
# ============================================================================

set tables {cell_rise cell_fall rise_transition fall_transition}
set data_pins {pnl_de pnl_hs pnl_vs}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend data_pins "pnl_data\[$bit\]"
}

foreach argument $argv {
  lassign [split $argument =] corner path
  if {![file readable $path]} {
    fail $corner "no Liberty file '$path'"
    continue
  }
  set file [open $path]
  set lib [read $file]
  close $file

  # The divider as a generated clock of the cell
  set divider ""
  foreach body [groups_of $lib "generated_clock(pnl_clk)"] {
    set divider $body
  }
  if {$divider eq ""} {
    fail $corner "no generated_clock group for pnl_clk"
  } elseif {[attribute $divider clock_pin] ne "pnl_clk" || [attribute $divider master_pin] ne "core_clk" ||
            [attribute $divider divided_by] ne "12"} {
    fail $corner "generated_clock pnl_clk is not core_clk divided by 12"
  }

  # Early and late rising_edge arcs from core_clk on the pnl_clk pin
  set pin_start [string first "pin(\"pnl_clk\")" $lib]
  if {$pin_start < 0} {
    fail $corner "no pin group of pnl_clk"
    continue
  }
  set arcs {}
  foreach timing [groups_of [group_body $lib $pin_start] "timing()"] {
    if {[attribute $timing related_pin] ne "core_clk" || [attribute $timing timing_type] ne "rising_edge"} continue
    set bound [expr {[attribute $timing sdf_cond] eq "" ? "late" : "early"}]
    foreach table $tables {
      set values [table_values $timing $table]
      if {![llength $values]} {
        fail $corner "pnl_clk's $bound arc from core_clk has no $table table"
        continue
      }
      foreach value $values {
        if {![string is double -strict $value] || $value <= 0} {
          fail $corner "pnl_clk's $bound $table holds '$value'"
          break
        }
      }
      dict set arcs $bound $table $values
    }
  }
  foreach bound {early late} {
    if {![dict exists $arcs $bound]} {
      fail $corner "pnl_clk has no $bound rising_edge arc from core_clk"
    }
  }
  if {[dict exists $arcs early cell_rise] && [dict exists $arcs late cell_rise]} {
    foreach table {cell_rise cell_fall} {
      foreach early [dict get $arcs early $table] late [dict get $arcs late $table] {
        if {$late < $early} {
          fail $corner "pnl_clk's late $table $late lies below its early $early"
          break
        }
      }
    }
  }

  # The panel outputs keep their arcs from core_clk, the same reference
  set missing {}
  foreach pin $data_pins {
    set start [string first "pin(\"$pin\")" $lib]
    set found 0
    if {$start >= 0} {
      foreach timing [groups_of [group_body $lib $start] "timing()"] {
        if {[attribute $timing related_pin] eq "core_clk" && [attribute $timing timing_type] eq "rising_edge"} {
          set found 1
        }
      }
    }
    if {!$found} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    fail $corner "[llength $missing] panel outputs without an arc from core_clk: [join $missing {, }]"
  }

  if {[dict exists $arcs late cell_rise] && [dict exists $arcs late cell_fall]} {
    set rise [dict get $arcs late cell_rise]
    set fall [dict get $arcs late cell_fall]
    puts [format "liberty_clock: %-4s %s: pnl_clk rises %.3f to %.3f ns and falls %.3f to %.3f ns after core_clk (late)" \
      $corner $path [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::max {*}$rise] \
      [tcl::mathfunc::min {*}$fall] [tcl::mathfunc::max {*}$fall]]
  }
}

if {![llength $argv]} {
  fail all "no Liberty files given"
}
if {$failures} {
  puts "liberty_clock: FAIL ($failures faults)"
  exit 1
}
puts "liberty_clock: PASS pnl_clk arcs and divider in [llength $argv] corners, panel outputs timed from core_clk"
