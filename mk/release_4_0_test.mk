# ----------------------------------------------------------------------------
# release_4_0_test.mk   Test mode exit, observe reach and capture benches
# ----------------------------------------------------------------------------

RELEASE_4_0_TEST := $(RELEASE_4_0_BUILD)/test

.PHONY: release-4-0-test-exit release-4-0-observe-reach release-3-0-capture-netlist

# ============================================================================
# Test mode exit
# ============================================================================

# The exit in its safe order must pass, with BIST over SPI after it. The
# exit with scan_en left high must fail, and so must test_mode falling with
# the reset high and the clock running.
release_4_0_exit_sim = $(SIM) $(SIM_FLAGS) --seed 1 --top test_exit_tb $(CHECK_KIT) \
                       $$($(RELEASE_4_0_BENCH_JSON) 'd["files"]') $(RELEASE_4_0_SRC)/tb/tcon_spi_master.sv \
                       tests/checks/test_exit_tb.sv +scenario=$(1) > $(RELEASE_4_0_TEST)/exit_$(1).log 2>&1

release-4-0-test-exit: release-4-0-source
	@mkdir -p $(RELEASE_4_0_TEST)
	@$(call release_4_0_exit_sim,ordered) && grep -q '^BENCH PASS' $(RELEASE_4_0_TEST)/exit_ordered.log || \
	  { grep -E 'BENCH|ERROR' $(RELEASE_4_0_TEST)/exit_ordered.log | head -n 10; \
	    echo "release-4-0-test-exit: FAIL the ordered exit"; exit 1; }
	@for scenario in plan live; do \
	  if $(call release_4_0_exit_sim,$$scenario); then \
	    echo "release-4-0-test-exit: FAIL the $$scenario exit passed"; exit 1; fi; \
	  grep -q '^BENCH ERROR' $(RELEASE_4_0_TEST)/exit_$$scenario.log || \
	    { echo "release-4-0-test-exit: FAIL the $$scenario exit failed without a bench error"; exit 1; }; \
	  echo "$$scenario exit: $$(grep -m 1 '^BENCH ERROR' $(RELEASE_4_0_TEST)/exit_$$scenario.log)"; \
	done
	@echo "release-4-0-test-exit: PASS the ordered exit, and the other two fail"

# ============================================================================
# Observe reach
# ============================================================================

release-4-0-observe-reach: release-4-0-source
	@mkdir -p $(RELEASE_4_0_TEST)
	$(SIM) $(SIM_FLAGS) --seed 1 --top observe_reach_tb $(MEMUNITS_SOURCES:rtl/%=$(RELEASE_4_0_SRC)/rtl/%) \
	  $(CORE_CELLS) $(RELEASE_4_0_SRC)/rtl/cells/tcon_clock_gate.sv tests/unit/observe_reach_tb.sv \
	  > $(RELEASE_4_0_TEST)/observe_reach.log 2>&1 || \
	  { grep -E 'BENCH|observe_reach' $(RELEASE_4_0_TEST)/observe_reach.log; exit 1; }
	@grep -E '^observe_reach_tb:|^BENCH' $(RELEASE_4_0_TEST)/observe_reach.log
	@grep -q '^BENCH PASS' $(RELEASE_4_0_TEST)/observe_reach.log

# ============================================================================
# Capture on release 3.0's final netlist
# ============================================================================

# A final netlist with scan chains (CAPTURE_NETLIST): loads, one capture
# pulse each and unloads through the pads, with the macro pins watched. CAPTURE_NETLIST_STRICT=+strict fails on any macro
# access, BIST enable rule break or unknown bit unloaded.
CAPTURE_NETLIST        ?=
CAPTURE_NETLIST_LONGEST ?= 779
CAPTURE_NETLIST_STRICT ?=

release-3-0-capture-netlist:
	@mkdir -p $(RELEASE_4_0_TEST)
	@[ -n "$(CAPTURE_NETLIST)" ] && [ -f "$(CAPTURE_NETLIST)" ] || \
	  { echo "capture_netlist: FAIL no netlist, set CAPTURE_NETLIST"; exit 1; }
	$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --seed 3 --top capture_netlist_tb $(CHECK_KIT) $(CAPTURE_NETLIST) \
	  tests/checks/capture_netlist_tb.sv +longest=$(CAPTURE_NETLIST_LONGEST) +patterns=3 $(CAPTURE_NETLIST_STRICT) \
	  > $(RELEASE_4_0_TEST)/capture_netlist.log 2>&1
	@grep -E '^capture_netlist: [0-9p]' $(RELEASE_4_0_TEST)/capture_netlist.log
