# ----------------------------------------------------------------------------
# extraction_spef.tcl   Layout tool's extraction written as SPEF per corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/corners.tcl

set out_dir $::env(EXTRACTION_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Session as the ECO stage opens it
# ----------------------------------------------------------------------------

read_corner_libraries
read_db $::env(EXTRACTION_DATABASE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A settings file makes its own extraction and corner files in
# extraction_dir; without one the ECO stage's call is made here, and both
# corners get its one result
set extraction_dir $out_dir
if {[info exists ::env(EXTRACTION_SETTINGS)] && $::env(EXTRACTION_SETTINGS) ne ""} {
  source $::env(EXTRACTION_SETTINGS)
  puts "extraction: settings from $::env(EXTRACTION_SETTINGS)"
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/extracted.spef
  foreach corner {slow fast} {
    file copy -force $out_dir/extracted.spef $out_dir/$corner.spef
  }
  puts "extraction: settings of the ECO stage"
}
file delete $out_dir/extracted.spef
foreach corner {slow fast} {
  if {![file exists $out_dir/$corner.spef]} {
    puts "extraction: FAIL no $corner.spef written"
    exit 1
  }
  puts "extraction: $out_dir/$corner.spef"
}

# ----------------------------------------------------------------------------
# Cut layer resistance in force
# ----------------------------------------------------------------------------

foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  puts [format "extraction: %-8s %8.4f ohm a cut" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# ----------------------------------------------------------------------------
# Clock and link port nets
# ----------------------------------------------------------------------------

# Nets of a clock tree from the pad's core-side pin, through buffers,
# inverters and clock gates, and through the link clock mux when named
proc tree_nets {pad_pin through_mux} {
  set roles {}
  set frontier [list [get_full_name [get_nets -of_objects [get_pins $pad_pin]]]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter direction==output]]]
      set trunk_node [regexp {^clk(core|link)_} $driver]
      set role leaf
      set into_trunk 0
      set registers 0
      foreach pin [get_pins -of_objects [get_nets $net] -filter direction==input] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^clk(core|link)_} $name]} {
          set into_trunk 1
        }
        set follow [expr {[get_property [get_lib_cells -of_objects $cell] is_buffer] ||
                          [get_property [get_lib_cells -of_objects $cell] is_inverter] ||
                          [string match *lgcp* $master] ||
                          ($through_mux && [string match *mux* $master])}]
        if {$follow} {
          foreach output [get_pins -of_objects $cell -filter direction==output] {
            lappend next [get_full_name [get_nets -of_objects $output]]
          }
        } else {
          incr registers
        }
      }
      if {[string match u_pad_* $driver]} {
        set role pad
      } elseif {$trunk_node && $into_trunk} {
        set role trunk
      } elseif {$trunk_node} {
        set role tap
      } elseif {$registers == 0} {
        set role branch
      }
      lappend roles [list $net $role]
    }
    set frontier $next
  }
  return $roles
}

set nets_file [open $out_dir/nets.txt w]
foreach {tree pad_pin through_mux} {
  core u_pad_core_clk.u_pad/p2c 0
  link u_pad_link_clk.u_pad/p2c 1
} {
  foreach entry [tree_nets $pad_pin $through_mux] {
    lassign $entry net role
    puts $nets_file "$tree $role $net"
  }
}

# Each link port's own net to the bond pad, and the pad's core-side net
set link_ports [lmap port [get_ports {link_data[*] link_valid link_ctrl link_credit link_rclk link_clk}] {get_full_name $port}]
foreach port $link_ports {
  puts $nets_file "port bond $port"
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
  foreach pin [get_pins -of_objects $pad -filter "name==p2c || name==c2p"] {
    puts $nets_file "port core [get_full_name [get_nets -of_objects $pin]]"
  }
}
close $nets_file
puts "extraction: nets listed in $out_dir/nets.txt"
