# ----------------------------------------------------------------------------
# metal_trial.tcl   Rehearsal of a metal-only change on the final layout
# ----------------------------------------------------------------------------

# Moves REVISION bit 0 to its tie-high cell (metal revision 1) and passes
# bit 1 through two spare inverters of the nearest group, which leaves its
# value as it was. Every instance stays where it is, and only the changed
# nets are routed again.

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl

read_corner_libraries
read_db $::env(METAL_TRIAL_BASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_trial: no instance $name"
  }
  return $inst
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal_trial: [$inst getName]/$pin is open"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Instances locked
# ----------------------------------------------------------------------------

set count 0
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  set status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  incr count
}
puts "metal_trial: $count instances locked"

global_route -start_incremental
set touched {}

# The revision ties, the spares and their nets are kept from optimization,
# which also bars the database from rewiring them, so they are released for
# the change and kept again after it
proc release {object} {
  lappend ::released $object
  $object setDoNotTouch 0
}
set released {}
foreach bit {0 1} {
  foreach side {u_tie_low u_tie_high} {
    set inst [instance u_core.u_reg_file.u_metal_bit$bit.$side]
    release $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        release [$iterm getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Bit 0 to its tie-high cell
# ----------------------------------------------------------------------------

set low  [instance u_core.u_reg_file.u_metal_bit0.u_tie_low]
set high [instance u_core.u_reg_file.u_metal_bit0.u_tie_high]
set bit_net [output_net $low L_LO]
set open_net [[$high findITerm L_HI] getNet]
[$low findITerm L_LO] disconnect
if {$open_net ne "NULL"} {
  [$high findITerm L_HI] disconnect
  set released [lsearch -all -inline -not -exact $released $open_net]
  odb::dbNet_destroy $open_net
}
[$high findITerm L_HI] connect $bit_net
lappend touched $bit_net
puts "metal_trial: bit 0 net [$bit_net getName] moved to [$high getName]"

# ----------------------------------------------------------------------------
# Bit 1 through two spare inverters
# ----------------------------------------------------------------------------

# The group whose centre is nearest the bit's tie pair
set pair [instance u_core.u_reg_file.u_metal_bit1.u_tie_low]
set pair_x [[$pair getBBox] xMin]
set pair_y [[$pair getBBox] yMin]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+_)inv_0$} [$inst getName] -> prefix]} continue
  set distance [expr {abs([[$inst getBBox] xMin] - $pair_x) + abs([[$inst getBBox] yMin] - $pair_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set group $prefix
  }
}
set first  [instance ${group}inv_0]
set second [instance ${group}inv_1]
foreach spare [list $first $second] {
  release $spare
  release [[$spare findITerm A] getNet]
}

set source_net [output_net $pair L_LO]
set loads {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  error "metal_trial: bit 1 net [$source_net getName] has [llength $loads] loads, not 1"
}
set load [lindex $loads 0]

foreach spare [list $first $second] {
  set tie_net [[$spare findITerm A] getNet]
  [$spare findITerm A] disconnect
  lappend touched $tie_net
}
set middle [odb::dbNet_create $block metal_trial_bit1_a]
set output [odb::dbNet_create $block metal_trial_bit1_b]
$load disconnect
[$first findITerm A] connect $source_net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load connect $output
lappend touched $source_net $middle $output
puts [format "metal_trial: bit 1 through %s and %s, %.1f um from the pair" [$first getName] [$second getName] \
  [expr {$best / double([$block getDbUnitsPerMicron])}]]

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

foreach object $released {
  $object setDoNotTouch 1
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(RESULTS_DIR)/metal_trial_drc.rpt \
  -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION)
check_antennas

# ----------------------------------------------------------------------------
# Nothing placed has changed
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    puts "metal_trial: FAIL $name was added"
    incr moved
  } elseif {$before($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "metal_trial: FAIL $name moved or changed"
    incr moved
  }
}
if {[llength [$block getInsts]] != $count} {
  puts "metal_trial: FAIL [expr {$count - [llength [$block getInsts]]}] instances removed"
  incr moved
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus $status([$inst getName])
}

write_db  $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
puts "metal_trial: wrote $::env(RESULTS_DIR)/6_final.odb, $moved instances changed"
