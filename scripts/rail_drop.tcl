# ----------------------------------------------------------------------------
# rail_drop.tcl   Static drop of each core rail at one workload
# ----------------------------------------------------------------------------

set run    $::env(RAIL_RUN)
set out    $::env(RAIL_OUT)
set supply $::env(RAIL_VOLTAGE)
file mkdir $out

foreach name {RAIL_DATABASE RAIL_VCD TECH_LEF} {
  if {![file readable $::env($name)]} {
    puts "rail_drop: FAIL no file $::env($name) ($name)"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

foreach lib $::env(RAIL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RAIL_DATABASE)
read_sdc $::env(RAIL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Power of the workload's window
# ----------------------------------------------------------------------------

read_vcd -scope $::env(RAIL_SCOPE) $::env(RAIL_VCD)

# A scope that misses the design leaves every pin at the default activity
set annotated 0
set pins [get_pins *]
foreach pin $pins {
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  }
}
puts "rail_drop: $annotated of [llength $pins] pins take their activity from the dump"
if {$annotated == 0} {
  puts "rail_drop: FAIL no pin under $::env(RAIL_SCOPE) in $::env(RAIL_VCD)"
  exit 1
}

report_power -digits 6 -format json > $out/$run.power.json
report_power > $out/$run.power.txt

set file [open $out/$run.power.json]
set json [read $file]
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+0-9.eE\]+)" $json -> watts]} {
    puts "rail_drop: FAIL no $group total in the power report"
    exit 1
  }
  puts [format "rail_drop: power %s %s %.3f mW" $run $group [expr {$watts * 1000.0}]]
}

# The pad cells' own power is left out of the core rails, as sign-off's
# analysis leaves it out
set cell_power {}
set core_watts 0.0
foreach cell [get_cells *] {
  if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    set watts 0.0
  } else {
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  }
  lappend cell_power [get_full_name $cell] $watts
  set core_watts [expr {$core_watts + $watts}]
}
puts [format "rail_drop: power %s core %.3f mW" $run [expr {$core_watts * 1000.0}]]

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# The database keeps the wire values that setRC.tcl gave the estimator
# (Metal1 at 1.37 ohm, vias at 2 ohm), so the LEF's sheet and via
# resistances are put back before the grid is solved
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $file

# ----------------------------------------------------------------------------
# Macros and their pin edges, for the drop maps
# ----------------------------------------------------------------------------

set micron [$block getDbUnitsPerMicron]
set file [open $out/macros.txt w]
set die [$block getDieArea]
puts $file [format "die %s %.2f %.2f %.2f %.2f none" [$block getName] \
  [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set edge none
  if {$pins} {
    set pin_x [expr {$pin_x / $pins}]
    set pin_y [expr {$pin_y / $pins}]
    set distances [list \
      south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
      west  [expr {$pin_x - [$box xMin]}] east  [expr {[$box xMax] - $pin_x}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  }
  puts $file [format "%s %s %.2f %.2f %.2f %.2f %s" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}] $edge]
}
close $file

# ----------------------------------------------------------------------------
# Drop of each rail
# ----------------------------------------------------------------------------

# Fill, antenna and pad ring cells are not named as the place of a drop
set physical [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
    dict set physical [$inst getName] 1
  }
}

# Each rail is fed at its bond pad pins on TopMetal2 as ideal sources, one
# for each core supply pad
set summary [open $out/$run.drop.txt w]
puts $summary [format "%-10s %-4s %-5s %9s %8s %7s %9s %9s  %s" run rail scale power_mw drop_mv drop_pct x_um y_um instance]

foreach rail $::env(RAIL_NETS) {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "rail_drop: FAIL no net $rail"
    exit 1
  }
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $rail -voltage $volts

  set sources $out/$rail.sources
  set file [open $sources w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($micron)}]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $size $volts]
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    puts "rail_drop: FAIL $rail has no pin to feed it"
    exit 1
  }
  puts "rail_drop: $rail fed at $count pad pins"

  foreach scale $::env(RAIL_SCALES) {
    foreach {name watts} $cell_power {
      set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
    }
    set tag [format "%s_%s_x%.2f" $run $rail $scale]
    analyze_power_grid -net $rail -vsrc $sources -voltage_file $out/$tag.voltage.csv

    # Worst pin of the voltage file, and the logic cell nearest to it
    set worst -1.0
    set logic {}
    set file [open $out/$tag.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] instance terminal layer x y voltage
      set drop [expr {abs($volts - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_x $x
        set worst_y $y
      }
      if {![dict exists $physical $instance]} {
        lappend logic $x $y $instance
      }
    }
    close $file
    if {$worst < 0} {
      puts "rail_drop: FAIL no voltage in $out/$tag.voltage.csv"
      exit 1
    }
    set nearest_distance Inf
    foreach {x y instance} $logic {
      set distance [expr {hypot($x - $worst_x, $y - $worst_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $instance
      }
    }
    set place [list $worst_x $worst_y [string map {\\ {}} $nearest]]
    lassign $place x y instance
    set power_mw [expr {$core_watts * $scale * 1000.0}]
    set line [format "%-10s %-4s %-5.2f %9.2f %8.3f %7.3f %9.2f %9.2f  %s" $run $rail $scale $power_mw \
      [expr {$worst * 1000.0}] [expr {$worst / $supply * 100.0}] $x $y $instance]
    puts $summary $line
    puts "rail_drop: figure $line"
  }
}
close $summary
puts "rail_drop: wrote $out/$run.drop.txt"
