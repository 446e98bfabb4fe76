# ----------------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of tcon_top at the slow corner
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

set options [dict create \
  -top     tcon_top \
  -files   "" \
  -sdc     constraints/tcon_func.sdc \
  -out     build/synth \
  -threads 8 \
  -keep    "" \
  -pdk     $::env(PDK_ROOT)]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "synth.tcl: unknown option $name" }
  dict set options $name $value
}
set top     [dict get $options -top]
set out     [dict get $options -out]
set kit     [dict get $options -pdk]/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count [dict get $options -threads]

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wires come from the wire load model, which
# doubles the area of a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Cells barred from mapping
# ----------------------------------------------------------------------------

# Pads would be taken as buffers. Clock gates, latches, scan flops and
# delay cells stay for the wrappers, scan insertion and hold repair.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_antennanp
  sg13g2_fill*
  sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so that
# the netlist can be compared register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set words {}
set list [open [dict get $options -files]]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend words -include [string trimright $folder +]
  } elseif {[regexp {^\+define\+(.+)$} $line -> macro]} {
    lappend words -define [string trimright $macro +]
  } else {
    lappend sources $line
  }
}
close $list
read_rtl -top $top {*}$words $sources
set_reset_inputs rst_n

# Units stay as modules, so that the netlist's cells carry their unit's path
foreach module [dict get $options -keep] {
  set_keep_hierarchy $module
}

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Synthesis takes clocks as ideal, so it leaves out the returned clock's
# own pad, which cancels the credit pad in layout. The credit register
# drives its pad directly and gives synthesis nothing to build.
set credit [get_ports -quiet link_credit]
if {[llength $credit]} {
  set_false_path -to $credit
}

synthesize -stages $out/stages -removed $out/removed.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Cells and registers by unit, from the instance paths of the flat netlist.
# Gates of flat units and of the core's own cells count as core glue.
set netlist [open $out/$top.v]
set cells {}
set registers {}
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s+(sg13g2_\S+|RM_\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set path [split $name .]
  if {[string match "u_pad_*" [lindex $path 0]]} {
    set unit "(pads)"
  } elseif {[lindex $path 0] eq "u_core" && [llength $path] > 2 && [lindex $path 2] ne "u_cell"} {
    set unit [lindex $path 1]
  } else {
    set unit "(core glue)"
  }
  dict incr cells $unit
  if {[regexp {^sg13g2_(dfrbp|sdf)} $cell]} { dict incr registers $unit }
}
close $netlist
set report [open $out/units.txt w]
puts $report [format "%-24s %10s %10s" unit cells registers]
set total 0
foreach unit [lsort [dict keys $cells]] {
  set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts $report [format "%-24s %10d %10d" $unit [dict get $cells $unit] $flops]
  incr total [dict get $cells $unit]
}
puts $report [format "%-24s %10d" total $total]
close $report
