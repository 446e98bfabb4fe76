# ----------------------------------------------------------------------------
# netlist_read.tcl   Cell instances of a flat netlist and their connections
# ----------------------------------------------------------------------------

# Sourced by the checks that trace a netlist written from the layout. Fills
# the caller's arrays cell_of(instance), pins(instance,pin) and loads(net),
# the last a list of {instance pin} for every pin on the net, for each
# instance whose cell name matches cell_filter, and returns their count.
# Escaped names end at white space, so a net's is kept with its closing blank
# and trimmed here.
proc read_instances {text cell_filter} {
  upvar 1 cell_of cell_of pins pins loads loads
  set count 0
  foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
      continue
    }
    if {$cell eq "module" || ![regexp $cell_filter $cell]} {
      continue
    }
    set name [string trimleft $name "\\"]
    set cell_of($name) $cell
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)} $body] {
      set net [string trim [string trimleft $net "\\"]]
      if {$net eq ""} {
        continue
      }
      set pins($name,$pin) $net
      lappend loads($net) [list $name $pin]
    }
    incr count
  }
  return $count
}
