# ----------------------------------------------------------------------------
# tie_gate_test_enable.awk   Planted fault: one gate tap's test enable low
# ----------------------------------------------------------------------------

# Ties the SCE pin of the first clock gate copied into a trunk tap
# (clkcore_*) to 0, so that its registers stop in scan shift
/^ *sg13g2_slgcp_1 +\\?clkcore_/ && !done { inside = 1; name = $2 }
inside && /\.SCE *\(/ {
  sub(/\.SCE *\([^)]*\)/, ".SCE(1'b0)")
  inside = 0
  done = 1
  print "tie_gate_test_enable: " name " SCE tied low" > "/dev/stderr"
}
{ print }
END { if (!done) { print "tie_gate_test_enable: no clock gate tap found" > "/dev/stderr"; exit 1 } }
