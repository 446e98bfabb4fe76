# ----------------------------------------------------------------------------
# polarity_change.tcl   Release 1.2 panel polarity bits in metal
# ----------------------------------------------------------------------------

# Builds CONTROL[4:2] (HS_INVERT, VS_INVERT, DE_INVERT) from spare cells of
# release 1.1's final layout, inverts pnl_hs, pnl_vs and pnl_de through
# them, and moves REVISION bit 0 to its tie-high cell. Every instance stays
# where it is, and only the changed nets are routed again.

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl

read_corner_libraries
read_db $::env(CHANGE_BASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "polarity_change: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "polarity_change: [$inst getName]/$pin is open"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ============================================================================
# Instances locked
# ============================================================================

set count 0
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  set status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  incr count
}
puts "polarity_change: $count instances locked"

# ============================================================================
# Nets of release 1.1 that the change taps
# ============================================================================

# Found in release 1.1's final netlist by tracing the register file's
# CONTROL write and the acknowledge data captures. Each is checked against
# the cell that drives it, so that a different base layout stops the run.
#   write       CONTROL write strobe, the select of od_bypass's hold
#   decode      address == CONTROL, ahead of the read and write strobes
#   data_N      cmd_wdata[N]
#   read_N      read value bit N as the capture's hold gate takes it:
#               inverted for bits 2 and 3, true for bit 4
#   reset       a register file reset net with room for three loads
proc tapped {name master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "polarity_change: no net $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver ne $master} {
    error "polarity_change: net $name is driven by '$driver', not $master"
  }
  return $net
}

set write  [tapped u_core.u_reg_file._0751_ sg13g2_inv_1]
set decode [tapped u_core.u_reg_file._0212_ sg13g2_and3_2]
set data(hs) [tapped _0358_ sg13g2_sdfrbpq_1]
set data(vs) [tapped _0359_ sg13g2_sdfrbpq_1]
set data(de) [tapped _0360_ sg13g2_sdfrbpq_1]
set read(hs) [tapped u_core.u_reg_file._0294_ sg13g2_nor3_1]
set read(vs) [tapped u_core.u_reg_file._0317_ sg13g2_and4_1]
set read(de) [tapped u_core.u_reg_file._0334_ sg13g2_nand4_1]

# The capture gate input that each read value net feeds
set capture(hs) [list [instance u_core.u_reg_file._1068_] A1]
set capture(vs) [list [instance u_core.u_reg_file._1091_] A1]
set capture(de) [list [instance u_core.u_reg_file._1107_] A1]
foreach bit {hs vs de} {
  lassign $capture($bit) inst pin
  if {[pin_net $inst $pin] ne $read($bit)} {
    error "polarity_change: [$inst getName]/$pin is not on [$read($bit) getName]"
  }
}

# Each panel launch register feeds the first of three hold delay cells in
# front of its output register. The XOR goes between them, so the new path
# keeps the hold cells of the old one.
foreach bit {hs vs de} {
  set launch($bit) [instance u_core.u_panel.launch_$bit\$_DFFE_PN0P_]
  set launch_net($bit) [pin_net $launch($bit) Q]
  set hold_pin($bit) ""
  foreach iterm [$launch_net($bit) getITerms] {
    if {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      set hold_pin($bit) $iterm
    }
  }
  if {$hold_pin($bit) eq ""} {
    error "polarity_change: launch_$bit feeds no hold delay cell"
  }
}

# ============================================================================
# Spare groups
# ============================================================================

# Group centres from their cells, by group number
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  lappend members($group) $inst
}
foreach group [array names members] {
  set sum_x 0
  set sum_y 0
  foreach inst $members($group) {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set group_centre($group) [list [expr {$sum_x / [llength $members($group)]}] [expr {$sum_y / [llength $members($group)]}]]
}

proc nearest_groups {point skip} {
  set order {}
  foreach group [array names ::group_centre] {
    if {$group in $skip} continue
    lappend order [list $group [distance $point $::group_centre($group)]]
  }
  return [lsort -integer -index 1 $order]
}

# The registers, their hold logic and read-back gates go in the two groups
# nearest the register file, measured from its revision tie pairs
set register_file [centre [instance u_core.u_reg_file.u_metal_bit0.u_tie_low]]
lassign [nearest_groups $register_file {}] first second
lassign $first near near_distance
lassign $second far far_distance
puts "polarity_change: registers in groups $near ([um $near_distance] um) and $far ([um $far_distance] um)"

# Each XOR goes in the nearest group to its launch register that has not
# given its XOR already
set taken {}
foreach bit {hs vs de} {
  lassign [lindex [nearest_groups [centre $launch($bit)] $taken] 0] group group_distance
  set xor_group($bit) $group
  lappend taken $group
  puts "polarity_change: $bit XOR in group $group ([um $group_distance] um from launch_$bit)"
}

# ============================================================================
# Release of the kept objects
# ============================================================================

# Spares and revision ties are kept from optimization, which also bars the
# database from rewiring them, so they are released for the change and kept
# again after it
set released {}
proc release {name} {
  set inst [instance $name]
  lappend ::released $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
      lappend ::released $net
      $net setDoNotTouch 0
    }
  }
  return $inst
}

set used {}
proc spare {name} {
  set inst [release $name]
  lappend ::used $inst
  return $inst
}

global_route -start_incremental
set touched {}
set changes {}

# Pin of a spare cell moved from its tie net (or open) to a net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  lappend ::changes [list [$inst getName] $pin [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $net
  return $net
}

# ============================================================================
# Polarity registers
# ============================================================================

set register(hs) [spare spare_g${near}_dfrbp_0]
set register(vs) [spare spare_g${near}_dfrbp_1]
set register(de) [spare spare_g${far}_dfrbp_0]

# Reset from the register file's reset net nearest the registers, among those
# that stay within the fanout limit of 8 with three loads more
set best ""
foreach inst [$block getInsts] {
  if {![string match u_core.u_reg_file.* [$inst getName]]} continue
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 5} continue
  set gap [distance [centre $inst] [centre $register(hs)]]
  if {$best eq "" || $gap < $best} {
    set best $gap
    set reset $net
  }
}
if {$best eq ""} {
  error "polarity_change: no register file reset net with room for three loads"
}
puts "polarity_change: reset from [$reset getName], [um $best] um from the registers"

foreach bit {hs vs de} {
  set q($bit)  [new_net polarity_${bit}_q]
  set qn($bit) [new_net polarity_${bit}_q_n]
  set d($bit)  [new_net polarity_${bit}_d]
  join_pin $register($bit) Q       $q($bit)
  join_pin $register($bit) Q_N     $qn($bit)
  join_pin $register($bit) D       $d($bit)
  join_pin $register($bit) RESET_B $reset
}

# ============================================================================
# Hold logic: D = write ? data : Q
# ============================================================================

# HS and DE: nand2 (write, data), then o21ai (write, Q_N, nand2), which is
# (write & data) | (!write & Q)
foreach {bit group} [list hs $near de $far] {
  set nand [spare spare_g${group}_nand2_0]
  set gate [spare spare_g${group}_o21ai_0]
  set write_data [new_net polarity_${bit}_write_data]
  join_pin $nand A  $write
  join_pin $nand B  $data($bit)
  join_pin $nand Y  $write_data
  join_pin $gate A1 $write
  join_pin $gate A2 $qn($bit)
  join_pin $gate B1 $write_data
  join_pin $gate Y  $d($bit)
}

# VS: the group's multiplexer
set mux [spare spare_g${near}_mux2_0]
join_pin $mux A0 $q(vs)
join_pin $mux A1 $data(vs)
join_pin $mux S  $write
join_pin $mux X  $d(vs)

# ============================================================================
# Read-back at CONTROL[4:2]
# ============================================================================

# CONTROL reads 0 in these bits before the change, so each read value
# becomes value | (decode & bit)

proc capture_input {bit net} {
  lassign $::capture($bit) inst pin
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  lappend ::touched $::read($bit) $net
  lappend ::changes [list [$inst getName] $pin [$net getName]]
}

# HS, inverted value: a21oi (decode, Q, !value)
set inverter [spare spare_g${near}_inv_0]
set gate [spare spare_g${near}_a21oi_0]
set value [new_net polarity_hs_read_value]
set read_out [new_net polarity_hs_read]
join_pin $inverter A  $read(hs)
join_pin $inverter Y  $value
join_pin $gate A1 $decode
join_pin $gate A2 $q(hs)
join_pin $gate B1 $value
join_pin $gate Y  $read_out
capture_input hs $read_out

# VS, inverted value: multiplexer to Q_N on the decode
set mux [spare spare_g${far}_mux2_0]
set read_out [new_net polarity_vs_read]
join_pin $mux A0 $read(vs)
join_pin $mux A1 $qn(vs)
join_pin $mux S  $decode
join_pin $mux X  $read_out
capture_input vs $read_out

# DE, true value: a21oi (decode, Q, value), inverted
set gate [spare spare_g${far}_a21oi_0]
set inverter [spare spare_g${far}_inv_0]
set value [new_net polarity_de_read_value]
set read_out [new_net polarity_de_read]
join_pin $gate A1 $decode
join_pin $gate A2 $q(de)
join_pin $gate B1 $read(de)
join_pin $gate Y  $value
join_pin $inverter A $value
join_pin $inverter Y $read_out
capture_input de $read_out

# ============================================================================
# Panel outputs
# ============================================================================

foreach bit {hs vs de} {
  set xor [spare spare_g$xor_group($bit)_xor2_0]
  set out [new_net polarity_${bit}_pin]
  $hold_pin($bit) disconnect
  $hold_pin($bit) connect $out
  lappend changes [list [[$hold_pin($bit) getInst] getName] [[$hold_pin($bit) getMTerm] getName] [$out getName]]
  join_pin $xor A $launch_net($bit)
  join_pin $xor B $q($bit)
  join_pin $xor X $out
}

# ============================================================================
# Revision bit 0 to its tie-high cell
# ============================================================================

set low  [release u_core.u_reg_file.u_metal_bit0.u_tie_low]
set high [release u_core.u_reg_file.u_metal_bit0.u_tie_high]
set bit_net [pin_net $low L_LO]
set open_net [[$high findITerm L_HI] getNet]
[$low findITerm L_LO] disconnect
if {$open_net ne "NULL"} {
  [$high findITerm L_HI] disconnect
  set released [lsearch -all -inline -not -exact $released $open_net]
  odb::dbNet_destroy $open_net
}
[$high findITerm L_HI] connect $bit_net
lappend touched $bit_net
lappend changes [list [$high getName] L_HI [$bit_net getName]]
puts "polarity_change: REVISION bit 0 net [$bit_net getName] moved to [$high getName]"

# ============================================================================
# Route the changed nets
# ============================================================================

set touched [lsort -unique $touched]
foreach object $released {
  $object setDoNotTouch 1
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(RESULTS_DIR)/polarity_change_drc.rpt \
  -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION)
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
  error "polarity_change: the antenna check returned '$antenna_nets', not a count"
}
puts "polarity_change: $antenna_nets antenna violations"

# ============================================================================
# Nothing placed has changed
# ============================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    puts "polarity_change: FAIL $name was added"
    incr moved
  } elseif {$before($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "polarity_change: FAIL $name moved or changed"
    incr moved
  }
}
if {[llength [$block getInsts]] != $count} {
  puts "polarity_change: FAIL [expr {$count - [llength [$block getInsts]]}] instances removed"
  incr moved
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus $status([$inst getName])
}

# ============================================================================
# Change list
# ============================================================================

# Each spare used carries its use, for the spare-cell file, and the list
# names every spare used and every pin joined to another net
foreach inst $used {
  odb::dbStringProperty_create $inst spare_used release_1_2
}
proc place {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [format %.2f [expr {[$box xMin] / double($dbu)}]] [format %.2f [expr {[$box yMin] / double($dbu)}]]]
}
set list [open $::env(RESULTS_DIR)/change_list.csv w]
puts $list "kind,instance,cell,pin,net,x_um,y_um"
foreach inst $used {
  puts $list [join [list spare [$inst getName] [[$inst getMaster] getName] - - {*}[place $inst]] ,]
  puts [format "polarity_change: spare %-26s %-16s (%s, %s)" [$inst getName] [[$inst getMaster] getName] {*}[place $inst]]
}
foreach change $changes {
  lassign $change name pin net
  set inst [instance $name]
  puts $list [join [list pin $name [[$inst getMaster] getName] $pin $net {*}[place $inst]] ,]
}
foreach net $touched {
  puts $list [join [list net - - - [$net getName] - -] ,]
}
close $list
puts "polarity_change: [llength $used] spare cells used, [llength $touched] nets routed again"

write_db  $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
puts "polarity_change: wrote $::env(RESULTS_DIR)/6_final.odb, $moved instances changed, $antenna_nets antenna violations"
