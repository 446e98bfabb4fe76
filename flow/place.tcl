# ----------------------------------------------------------------------------
# place.tcl   Global placement, scan chains and detailed placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Floorplan and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set options [list -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
scan_stitch_chains

# ----------------------------------------------------------------------------
# Revision tie pairs and spare cells
# ----------------------------------------------------------------------------

# After the chains, so that no spare flip-flop is stitched, and ahead of
# repair and legalization
source $flow_dir/spares.tcl

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Repair also buffers scan_en, which the functional constraints hold at 0
# by case analysis and which repair would else leave with all its loads
estimate_parasitics -placement
repair_design -case_ports
global_connect

detailed_placement

# Spare cells that legalization took away from their group go back beside
# it, and are legalized again with every other cell held, so that each
# group stays one block: in the dense channel a group had lost eight cells
# to the north band, 676 um away (R49)
if {$::env(SPARE_GATHER) > 0} {
  set block [ord::get_db_block]
  set reach [expr {$::env(SPARE_GATHER) * [$block getDbUnitsPerMicron]}]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  set strays {}
  set moved {}
  dict for {group cells} $groups {
    set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
    set cx [lindex $xs [expr {[llength $xs] / 2}]]
    set cy [lindex $ys [expr {[llength $ys] / 2}]]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {abs($x - $cx) + abs($y - $cy) > $reach} {
        lappend strays [list $inst $cx $cy]
      }
    }
  }
  if {[llength $strays]} {
    foreach stray $strays {
      lassign $stray inst cx cy
      $inst setLocation $cx $cy
      dict set moved [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  puts "place: [llength $strays] spare cells put back beside their groups"
}

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Slack per clock, slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Worst path of each clock's group, as it captures
proc worst_slack {clock delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts [format "%-12s %10s %10s" clock "setup ns" "hold ns"]
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock full_name}]] {
  puts [format "%-12s %10s %10s" $clock [worst_slack $clock max] [worst_slack $clock min]]
}
report_tns
report_worst_slack -max
report_design_area

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
