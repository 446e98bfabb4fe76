# ----------------------------------------------------------------------------
# reconnect_input.tcl   One spare input moved from its tie to a logic net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set spare [$block findInst spare_g00_nand2_0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set net [[$inst findITerm D] getNet]
    break
  }
}
# Kept cells and nets refuse edits, so their flags are lifted around it
set pin [$spare findITerm A]
set tie_net [$pin getNet]
$tie_net setDoNotTouch 0
$spare setDoNotTouch 0
$pin connect $net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "planted: spare_g00_nand2_0/A on [$net getName]"
