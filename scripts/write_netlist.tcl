# ----------------------------------------------------------------------------
# write_netlist.tcl   Netlist of a layout database for simulation
# ----------------------------------------------------------------------------

set database $::env(NETLIST_DATABASE)
set netlist  $::env(NETLIST_OUT)
if {![file exists $database]} {
  puts "write_netlist: FAIL no database $database"
  exit 1
}

# Bond pads have no simulation model and no logic
read_db $database
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $netlist
puts "write_netlist: $database to $netlist"
