# ----------------------------------------------------------------------------
# extraction_3_0.tcl   Routed-wire extraction settings for release 3.0
# ----------------------------------------------------------------------------

# Read after setRC.tcl, with the libraries loaded, into a session whose
# extraction_dir names a folder for the corner files.

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# setRC.tcl gives each via a tenth of the technology LEF's resistance a cut
# for the placement estimates, and extraction reads it too. The LEF's own
# values (kilohm) are put back for extraction.
set_layer_rc -via Via1    -resistance 20.0e-3
set_layer_rc -via Via2    -resistance 20.0e-3
set_layer_rc -via Via3    -resistance 20.0e-3
set_layer_rc -via Via4    -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance  4.0e-3
set_layer_rc -via TopVia2 -resistance  2.2e-3

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

file mkdir $extraction_dir
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $extraction_dir/extracted.spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one,
# and the nets from the ports to the pads are left out, as in sign-off's
# parasitics. Those nets are then timed with pin capacitance alone, so the
# bond pad's 1.6 pF no longer slows the board driver's edge at an input.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set input  [open $extraction_dir/extracted.spef]
  set output [open $extraction_dir/$corner.spef w]
  set ports {}
  set names {}
  set section {}
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
    } elseif {[regexp {^\*(PORTS|NAME_MAP)$} $line -> heading]} {
      set section $heading
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+[IOB]$} $line -> port]} {
      dict set ports $port 1
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      set section {}
      set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
      set skip [expr {[dict exists $ports $name] || [dict exists $ports $net]}]
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      dict set names $index $name
    }
    if {!$skip} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
  read_spef -corner $corner $extraction_dir/$corner.spef
}
