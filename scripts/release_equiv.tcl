# ----------------------------------------------------------------------------
# release_equiv.tcl   Sequential equivalence of two releases' RTL in function
# ----------------------------------------------------------------------------
# Usage: yosys -p "tcl scripts/release_equiv.tcl GOLDEN_LIST CANDIDATE_LIST WORK"

lassign $argv golden_list candidate_list work
if {$work eq ""} {
  puts "release_equiv: FAIL usage: release_equiv.tcl GOLDEN_LIST CANDIDATE_LIST WORK"
  exit 1
}
file mkdir $work

# ============================================================================
# Macros as boxes, kit cells as logic
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries {}
foreach macro {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
} {
  lappend libraries $kit/${macro}_slow_1p08V_125C.lib
}
set models [file normalize tests/cases/equiv/cell_models.sv]

# ============================================================================
# Both releases, flat, with the test pins held low
# ============================================================================

proc read_release {list name} {
  set channel [open $list]
  set files [lsearch -all -inline -not [split [string trim [read $channel]] \n] ""]
  close $channel

  yosys design -reset
  yosys read_liberty -lib {*}$::libraries
  yosys read_slang --ignore-assertions --allow-use-before-declare --top tcon_top $::models {*}$files
  yosys hierarchy -top tcon_top
  yosys proc
  yosys flatten
  yosys rename tcon_top $name

  yosys delete -input $name/w:test_mode $name/w:scan_en
  yosys cd $name
  yosys connect -set test_mode 1'b0
  yosys connect -set scan_en 1'b0
  yosys cd ..
  yosys opt -fast

  # Each macro becomes ports named by its instance path: its outputs are
  # inputs shared by both releases, and its inputs are compared
  yosys expose -evert $name/t:RM_*
  yosys design -stash $name
}

read_release $golden_list gold
read_release $candidate_list gate

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ============================================================================
# Miter as one clocked model
# ============================================================================

# Every clock, the gated ones included, becomes a sampled signal, so that
# a gate that opens differently is seen. Registers start at 0 in both.
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys clk2fflogic
yosys setundef -undriven -zero
yosys setundef -init -zero
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys setundef -zero
yosys opt_clean
yosys tee -o $work/miter_stat.txt stat
yosys write_aiger -zinit $work/miter.aig
