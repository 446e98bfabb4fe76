# ----------------------------------------------------------------------------
# liberty.mk   Panel clock output in the hand-off's Liberty
# ----------------------------------------------------------------------------

HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tcon_top_$(corner).lib)
LIBERTY_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/tcon_top_$(corner).lib)
LIBERTY_BUILD = $(HANDOFF_DIR)/liberty_check

.PHONY: check-liberty-clock check-liberty-clock-bad
CHECK_TARGETS += check-liberty-clock-bad

# The hand-off is delivered only with pnl_clk's arcs in every corner
handoff: check-liberty-clock

check-liberty-clock: $(HANDOFF_LIBS)
	tclsh scripts/liberty_clock.tcl $(LIBERTY_FILES)

# The slow corner's Liberty without pnl_clk's timing groups
check-liberty-clock-bad: $(HANDOFF_LIBS)
	@mkdir -p $(LIBERTY_BUILD)
	tclsh tests/cases/liberty/remove_clock_arcs.tcl $(HANDOFF_DIR)/tcon_top_slow.lib $(LIBERTY_BUILD)/tcon_top_slow.lib
	@if tclsh scripts/liberty_clock.tcl $(subst slow=$(HANDOFF_DIR)/,slow=$(LIBERTY_BUILD)/,$(LIBERTY_FILES)) \
	     > $(LIBERTY_BUILD)/bad.log; then \
	  echo "check: FAIL liberty-clock passed a slow Liberty without pnl_clk's timing"; exit 1; fi
	@grep '^liberty_clock: FAIL' $(LIBERTY_BUILD)/bad.log
	@grep -q '^liberty_clock: FAIL slow: pnl_clk has no late rising_edge arc from core_clk' $(LIBERTY_BUILD)/bad.log || \
	  { echo "check: FAIL liberty-clock failed on the planted Liberty, but not on pnl_clk's arcs"; exit 1; }
	@echo "check: PASS liberty-clock fails on the slow Liberty without pnl_clk's timing"
