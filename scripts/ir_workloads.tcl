# ----------------------------------------------------------------------------
# ir_workloads.tcl   Heavier power workload against the sign-off setting
# ----------------------------------------------------------------------------

set failures 0
proc fail {text} {
  incr ::failures
  puts "ir_workloads: FAIL $text"
}

# ----------------------------------------------------------------------------
# Run named by the sign-off configuration
# ----------------------------------------------------------------------------

set config $::env(POWER_CONFIG)
if {![file readable $config]} {
  puts "ir_workloads: FAIL no sign-off configuration $config"
  exit 1
}
set named ""
set table ""
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*\[+\s*([A-Za-z0-9_.]+)\s*\]+} $line -> table]} {
    continue
  }
  if {$table eq "power" && [regexp {^\s*workload\s*=\s*"([^"]*)"} $line -> named]} {
    break
  }
}
close $file
if {$named eq ""} {
  fail "$config names no workload under \[power\]"
}
puts "ir_workloads: $config names \"$named\" under \[power\]"

# ----------------------------------------------------------------------------
# Design at the typical corner, as sign-off takes power
# ----------------------------------------------------------------------------

set database $::env(POWER_DATABASE)
if {$database eq "" || ![file exists $database]} {
  puts "ir_workloads: FAIL no layout database"
  exit 1
}
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_sdc $::env(POWER_SDC)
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
set final 1
if {[info exists ::env(POWER_SPEF)] && [file exists $::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  puts "ir_workloads: $database with parasitics from $::env(POWER_SPEF)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "ir_workloads: $database with parasitics extracted from its wires"
} else {
  estimate_parasitics -placement
  puts "ir_workloads: $database with parasitics estimated from placement"
  set final 0
}

# ----------------------------------------------------------------------------
# Power of each run's activity window
# ----------------------------------------------------------------------------

# Pads are left out of the comparison, because their current comes from the
# I/O supply and sign-off leaves it out of the core drop
proc group_total {json group} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+0-9.eE\]+)" $json -> value]} {
    error "ir_workloads: no $group total in the power report"
  }
  return $value
}

set heavier  ""
set heaviest 0.0
set measured 0
foreach {run dump} $::env(POWER_RUNS) {
  if {![file exists $dump]} {
    fail "no activity $dump for $run"
    continue
  }
  incr measured
  read_vcd -scope $::env(POWER_SCOPE) $dump
  set report_file [file rootname $dump].power.json
  report_power -digits 6 -format json > $report_file
  set file [open $report_file]
  set json [read $file]
  close $file
  set total [expr {[group_total $json Total] * 1000.0}]
  set pads  [expr {[group_total $json Pad] * 1000.0}]
  set core  [expr {$total - $pads}]
  puts [format "ir_workloads: figure power_mw %s %.2f core, %.2f with pads" $run $core $total]
  if {$core > $heaviest} {
    set heaviest $core
    set heavier  $run
  }
}

if {$measured == [llength $::env(POWER_RUNS)] / 2} {
  puts "ir_workloads: the heavier workload is $heavier"
  if {$named ne "" && $named ne $heavier} {
    fail "$config names \"$named\", but the heavier workload is \"$heavier\""
  }
}
if {!$final} {
  fail "no routed database yet, so the figures above are estimates from [file tail $database]"
}

if {$failures} {
  puts "ir_workloads: FAIL $failures findings"
  exit 1
}
puts "ir_workloads: PASS"
