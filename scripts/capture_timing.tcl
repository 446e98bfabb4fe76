# ----------------------------------------------------------------------------
# capture_timing.tcl   Capture mode slack by functional clock domain
# ----------------------------------------------------------------------------

set step     $::env(CAPTURE_STEP)
set domains  $::env(CAPTURE_DOMAINS)
set label    $::env(CAPTURE_LABEL)

foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
read_db $::env(CAPTURE_DATABASE)
set ::clock_tree_built 1

# ============================================================================
# Domains of the functional mode
# ============================================================================

# Every register, latch, clock gate and macro by the functional clock at its
# clock pin, with the panel clock's registers as a domain of their own. Test
# registers behind a gate that test_mode opens have no functional clock and
# form the domain test.
if {$step eq "domains"} {
  read_sdc constraints/tcon_func.sdc
  set_propagated_clock [all_clocks]
  set out [open $domains w]
  set count 0
  set gates [get_cells -hierarchical -filter "ref_name=~sg13g2_*lgcp*"]
  set pins [concat [get_pins -hierarchical -filter "is_register_clock==1"] [get_pins -of_objects $gates -filter "name==CLK"]]
  foreach pin [lsort -unique $pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists seen($cell)]} {
      continue
    }
    set seen($cell) 1
    if {[llength $clocks] == 0} {
      set clocks test
    } elseif {[llength $clocks] != 1} {
      puts "capture_timing: FAIL $cell has clocks {$clocks} in the functional mode"
      exit 1
    }
    puts $out "$clocks $cell"
    incr count
  }
  close $out
  puts "capture_timing: $count clocked cells in $domains"
  exit 0
}

# ============================================================================
# Capture mode
# ============================================================================

read_sdc constraints/tcon_capture.sdc
set_propagated_clock [all_clocks]
set spef $::env(CAPTURE_SPEF)
if {![file readable $spef]} {
  puts "capture_timing: FAIL no SPEF $spef"
  exit 1
}
read_spef $spef

if {![file readable $domains]} {
  puts "capture_timing: FAIL no domain list $domains"
  exit 1
}
set file [open $domains]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line clock cell
  lappend members($clock) $cell
}
close $file

set setup_margin $::env(CAPTURE_SETUP_MARGIN)
set hold_margin  $::env(CAPTURE_HOLD_MARGIN)
set detail [open $::env(CAPTURE_DETAIL) w]

# Worst slack and endpoints under the margin, one path to each endpoint.
# Scan paths (a scan data pin or a lockup latch at the end) are counted
# apart, because scan_en low deselects them in capture.
proc group_slack {from to delay margin name} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set result [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set kind [expr {[string match */SCD $endpoint] || [string match scan_lockup_* $endpoint] ? "scan" : "data"}]
    dict lappend result $kind $slack
    if {$kind eq "data"} {
      set stem "[stem [get_full_name [get_property $path startpoint]]]>[stem $endpoint]"
      dict lappend ::stems($name,$delay) $stem $slack
    }
    if {$slack < $margin} {
      puts $::detail [format "%s %s %s %.3f %s %s" $name $kind $delay $slack \
        [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }
  return $result
}

# Register name without bit indices and cell suffix
proc stem {pin} {
  regsub {/[A-Z_0-9]+$} $pin {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_.*$} $name {} name
  regsub {^(u_core\.)} $name {} name
  return $name
}

# Count, worst slack and count under the margin
proc summary {slacks margin} {
  if {[llength $slacks] == 0} {
    return [list 0 - 0]
  }
  set below [llength [lmap slack $slacks {expr {$slack < $margin ? 1 : [continue]}}]]
  return [list [llength $slacks] [format %.3f [tcl::mathfunc::min {*}$slacks]] $below]
}

set names [lsort [array names members]]
foreach source $names {
  foreach target $names {
    set from [get_cells $members($source)]
    set to   [get_cells $members($target)]
    set name "$source>$target"
    set setup [group_slack $from $to max $setup_margin $name]
    set hold  [group_slack $from $to min $hold_margin $name]
    foreach kind {data scan} {
      lassign [summary [expr {[dict exists $setup $kind] ? [dict get $setup $kind] : {}}] $setup_margin] \
        endpoints setup_worst setup_below
      lassign [summary [expr {[dict exists $hold $kind] ? [dict get $hold $kind] : {}}] $hold_margin] \
        - hold_worst hold_below
      if {$endpoints == 0} {
        continue
      }
      puts [format "capture_timing: %-6s %-20s %-4s endpoints %5d setup %7s below %4d hold %7s below %4d" \
        $label $name $kind $endpoints $setup_worst $setup_below $hold_worst $hold_below]
    }
  }
}

# Cross-domain data paths by launch and capture register
foreach source $names {
  foreach target $names {
    set name "$source>$target"
    if {$source eq $target} {
      continue
    }
    foreach delay {max min} {
      if {![info exists stems($name,$delay)]} {
        set stems($name,$delay) [dict create]
      }
    }
    set both [lsort -unique [concat [dict keys $stems($name,max)] [dict keys $stems($name,min)]]]
    foreach stem $both {
      set slacks [expr {[dict exists $stems($name,max) $stem] ? [dict get $stems($name,max) $stem] : {}}]
      set hold [expr {[dict exists $stems($name,min) $stem] ? [dict get $stems($name,min) $stem] : {}}]
      lassign [summary $slacks $setup_margin] setup_count setup_worst
      lassign [summary $hold $hold_margin] hold_count hold_worst
      set endpoints [expr {max($setup_count, $hold_count)}]
      puts [format "capture_timing: %-6s %-20s %-72s %3d setup %7s hold %7s" \
        $label $name $stem $endpoints $setup_worst $hold_worst]
    }
  }
}
close $detail
