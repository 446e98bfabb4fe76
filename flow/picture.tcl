# ----------------------------------------------------------------------------
# picture.tcl   Picture of the placed or routed layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pads, with the grid and tracks left out, and the signal
# wires of a routed layout
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $::env(PICTURE_WIRES)] \
  -display_option [list Nets/Clock $::env(PICTURE_WIRES)] \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
