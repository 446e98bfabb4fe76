# ----------------------------------------------------------------------------
# timing.mk   Final layout timed one corner and mode a session
# ----------------------------------------------------------------------------

# The flow's own reports load the slow and fast corners into one session
# and time the routed wires with the layout tool's extraction. This target
# loads one corner at a time and reads the parasitics of that corner from
# FLOW_TIMING_SPEF_DIR (files CORNER_*.spef, as sign-off writes them into
# its parasitics folder). Without that folder, wires are estimated from
# placement and the log says so.
FLOW_TIMING_BUILD    ?= $(BUILD)/flow_timing
FLOW_TIMING_DATABASE ?= $(RESULTS_DIR)/6_final.odb
FLOW_TIMING_SPEF_DIR ?=
FLOW_TIMING_EXTRA    ?=
FLOW_TIMING_CORNERS  := slow typ fast
FLOW_TIMING_MODES    := func shift bist
FLOW_TIMING_SDC_DIR  ?= constraints

.PHONY: flow-timing

flow-timing:
	@[ -f "$(FLOW_TIMING_DATABASE)" ] || { echo "flow_timing: FAIL no database $(FLOW_TIMING_DATABASE)"; exit 1; }
	@[ -z "$(FLOW_TIMING_SPEF_DIR)" ] || [ -d "$(FLOW_TIMING_SPEF_DIR)" ] || \
	  { echo "flow_timing: FAIL no SPEF folder $(FLOW_TIMING_SPEF_DIR)"; exit 1; }
	@mkdir -p $(FLOW_TIMING_BUILD)
	@status=0; \
	for corner in $(FLOW_TIMING_CORNERS); do for mode in $(FLOW_TIMING_MODES); do \
	  log=$(FLOW_TIMING_BUILD)/$${mode}_$$corner.log; \
	  FLOW_TIMING_CORNER=$$corner FLOW_TIMING_MODE=$$mode FLOW_TIMING_SDC=$(FLOW_TIMING_SDC_DIR)/tcon_$$mode.sdc \
	    FLOW_TIMING_DATABASE=$(FLOW_TIMING_DATABASE) FLOW_TIMING_SPEF_DIR=$(FLOW_TIMING_SPEF_DIR) \
	    FLOW_TIMING_EXTRA=$(FLOW_TIMING_EXTRA) \
	    $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 4 -log $$log scripts/flow_timing.tcl > /dev/null && \
	  grep -q "^flow_timing: figures $$mode " $$log || \
	    { echo "flow_timing: FAIL $$mode at $$corner"; tail -n 5 $$log; status=1; }; \
	done; done; \
	{ echo "flow_timing: $(FLOW_TIMING_DATABASE)"; \
	  grep -h '^flow_timing: [a-z]* *[a-z]* *parasitics' $(FLOW_TIMING_BUILD)/*_*.log | sort -u; \
	  printf '%-5s %-4s %8s %8s %8s %8s %8s %8s\n' mode corner setup hold pnl_clk pnl_clk pnl_pin pnl_pin; \
	  printf '%-5s %-4s %8s %8s %8s %8s %8s %8s\n' "" "" "" "" setup hold setup hold; \
	  for corner in $(FLOW_TIMING_CORNERS); do for mode in $(FLOW_TIMING_MODES); do \
	    sed -n "s/^flow_timing: figures \($$mode .*\)/\1/p" $(FLOW_TIMING_BUILD)/$${mode}_$$corner.log; \
	  done; done; } > $(FLOW_TIMING_BUILD)/summary.txt; \
	cat $(FLOW_TIMING_BUILD)/summary.txt; \
	exit $$status
