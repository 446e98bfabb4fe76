#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# capture_patterns.tcl   Transition patterns against the capture mode's assumptions
# ----------------------------------------------------------------------------

set failures 0
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "capture_patterns: FAIL $text"
  }
}

proc stop {text} {
  puts "capture_patterns: FAIL $text"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

if {[llength $argv] != 3} {
  stop "usage: capture_patterns.tcl SDC MASKED_LIST PATTERN_FILE"
}
lassign $argv sdc_file masked_file pattern_file

# ============================================================================
# Capture period and masked endpoints
# ============================================================================

set period ""
foreach line [read_lines $sdc_file] {
  if {[regexp {^create_clock -name core_clk -period ([0-9.]+)} $line -> period]} {
    break
  }
}
if {$period eq ""} {
  stop "$sdc_file creates no core_clk"
}

set masked {}
foreach line [read_lines $masked_file] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength [split $line " "]] != 1} {
    stop "unread line in $masked_file: $line"
  }
  lappend masked $line
}

# ============================================================================
# Pattern file
# ============================================================================

set header   [dict create]
set constant [dict create]
set inputs   {}
set outputs  {}
set chains   [dict create]
set cells    [dict create]
set patterns 0
set pattern  ""
set number   0

# Bits of one pattern against the chains, ports and masked endpoints
proc close_pattern {number kind block} {
  global chains cells masked inputs outputs
  foreach key {scan_en pulses in unload} {
    if {![dict exists $block $key]} {
      fail "pattern $number has no $key line"
      return
    }
  }

  # A chain pattern shifts at the capture period, which the capture mode
  # times through the scan data pins and lockup latches
  set scan_en [dict get $block scan_en]
  switch -- $kind {
    capture {
      if {$scan_en ne "0"} {
        fail "capture pattern $number pulses with scan_en $scan_en"
      }
    }
    chain {
      if {$scan_en ne "1"} {
        fail "chain pattern $number pulses with scan_en $scan_en"
      }
    }
    reset {
      fail "pattern $number is a reset pattern, which is stuck-at only"
    }
    default {
      fail "pattern $number is of unknown kind $kind"
    }
  }
  if {[dict get $block pulses] ne "2"} {
    fail "pattern $number has [dict get $block pulses] pulses, not a launch and a capture"
  }

  set in [dict get $block in]
  if {[string length $in] != [llength $inputs] || ![regexp {^[01]*$} $in]} {
    fail "pattern $number: in '$in' does not give one 0 or 1 for each of [llength $inputs] inputs"
  } else {
    set index [lsearch -exact $inputs rst_n]
    if {$index >= 0 && [string index $in $index] ne "1"} {
      fail "pattern $number holds rst_n at [string index $in $index]"
    }
  }
  if {[dict exists $block out]} {
    set out [dict get $block out]
    if {[string length $out] != [llength $outputs] || ![regexp {^X*$} $out]} {
      fail "pattern $number strobes outputs: out '$out'"
    }
  }

  set unload [dict get $block unload]
  dict for {chain fields} $chains {
    lassign $fields length
    if {![dict exists $unload $chain]} {
      fail "pattern $number has no unload of chain $chain"
      continue
    }
    set bits [dict get $unload $chain]
    if {[string length $bits] != $length || ![regexp {^[01X]*$} $bits]} {
      fail "pattern $number: unload of chain $chain is not $length bits of 0, 1 or X"
      dict unset unload $chain
    }
  }
  foreach instance $masked {
    if {![dict exists $cells $instance]} {
      continue
    }
    lassign [dict get $cells $instance] chain position
    if {[dict exists $unload $chain]} {
      set bit [string index [dict get $unload $chain] $position]
      if {$bit ne "X"} {
        fail "pattern $number unloads $instance (chain $chain, position $position) as $bit, not X"
      }
    }
  }
}

# Header, ports and cells, once they have all been read: a pattern set
# that breaks them is stopped before its patterns are judged
proc check_header {} {
  global header constant inputs outputs cells masked period sdc_file pattern_file
  foreach key {patterns netlist model capture_period_ns} {
    if {![dict exists $header $key]} {
      stop "$pattern_file has no $key line"
    }
  }
  if {[dict get $header patterns] ne "1"} {
    stop "$pattern_file is of format [dict get $header patterns], not 1"
  }
  if {[dict get $header model] ne "transition"} {
    stop "$pattern_file holds [dict get $header model] patterns, not transition patterns"
  }
  set ::interval [dict get $header capture_period_ns]
  if {![string is double -strict $::interval] || $::interval < $period} {
    fail "launch to capture takes $::interval ns, under the $period ns that $sdc_file times"
  }
  if {![dict exists $constant test_mode] || [dict get $constant test_mode] ne "1"} {
    fail "test_mode is not held at 1"
  }
  if {[dict exists $constant rst_n] && [dict get $constant rst_n] ne "1"} {
    fail "rst_n is held at [dict get $constant rst_n]"
  }
  if {![dict exists $constant rst_n] && "rst_n" ni $inputs} {
    fail "rst_n is neither held nor set by the patterns"
  }
  if {[llength $outputs] > 0} {
    puts "capture_patterns: note [llength $outputs] outputs listed, each out bit must be X"
  }
  foreach instance $masked {
    if {![dict exists $cells $instance]} {
      fail "masked endpoint $instance is on no chain of $pattern_file"
    }
  }
}

set line_number 0
foreach line [read_lines $pattern_file] {
  incr line_number
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set words [split $line " "]
  set key [lindex $words 0]
  set where "$pattern_file:$line_number"

  if {$pattern ne ""} {
    switch -- $key {
      load {
        lassign $words - chain bits
        if {![dict exists $chains $chain] || [string length $bits] != [lindex [dict get $chains $chain] 0] ||
            ![regexp {^[01]+$} $bits]} {
          fail "$where: load does not fit chain $chain"
        }
      }
      in - out - scan_en - pulses {
        if {[llength $words] > 2} {
          stop "$where: unread line: $line"
        }
        dict set block $key [lindex $words 1]
      }
      unload {
        lassign $words - chain bits
        if {![dict exists $chains $chain]} {
          stop "$where: unload of unknown chain $chain"
        }
        dict set block unload $chain $bits
      }
      end {
        close_pattern $number $pattern $block
        set pattern ""
      }
      default {
        stop "$where: unread line inside pattern $number: $line"
      }
    }
    continue
  }

  if {$patterns > 0 && $key ne "pattern"} {
    stop "$where: $key line after the first pattern"
  }
  switch -- $key {
    patterns - netlist - model - shift_period_ns - capture_period_ns {
      dict set header $key [lrange $words 1 end]
    }
    constant {
      lassign $words - port value
      dict set constant $port $value
    }
    input {
      set inputs [lrange $words 1 end]
    }
    output {
      set outputs [lsearch -all -inline -not -exact [lrange $words 1 end] ""]
    }
    chain {
      lassign $words - chain length scan_in scan_out
      if {![string is integer -strict $length]} {
        stop "$where: unread line: $line"
      }
      dict set chains $chain [list $length $scan_in $scan_out]
    }
    cell {
      lassign $words - chain position instance invert
      if {![dict exists $chains $chain] || ![string is integer -strict $position] ||
          $position >= [lindex [dict get $chains $chain] 0]} {
        stop "$where: cell outside its chain: $line"
      }
      if {[dict exists $cells $instance]} {
        stop "$where: $instance is listed twice"
      }
      dict set cells $instance [list $chain $position]
    }
    pattern {
      if {$patterns == 0} {
        check_header
      }
      lassign $words - number pattern
      if {$pattern eq ""} {
        stop "$where: unread line: $line"
      }
      set block [dict create unload [dict create]]
      incr patterns
    }
    default {
      stop "$where: unread line: $line"
    }
  }
}
if {$pattern ne ""} {
  stop "pattern $number has no end line"
}

if {$patterns == 0} {
  stop "$pattern_file holds no pattern"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "capture_patterns: FAIL $failures faults in $patterns patterns of $pattern_file"
  exit 1
}
puts "capture_patterns: PASS $patterns transition patterns, [llength $masked] masked endpoints X in each,\
      rst_n high, 2 pulses $interval ns apart, no output strobed"
