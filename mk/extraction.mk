# ----------------------------------------------------------------------------
# extraction.mk   Layout tool's extraction against sign-off's parasitics
# ----------------------------------------------------------------------------

EXTRACTION_BUILD    ?= $(BUILD)/extraction
EXTRACTION_DATABASE ?= $(RESULTS_DIR)/6_final.odb
EXTRACTION_SETTINGS ?=
EXTRACTION_NAME     ?= $(if $(EXTRACTION_SETTINGS),$(basename $(notdir $(EXTRACTION_SETTINGS))),eco_stage)
EXTRACTION_OUT       = $(EXTRACTION_BUILD)/$(EXTRACTION_NAME)

# Sign-off's parasitics folder (CORNER_*.spef) to compare with
EXTRACTION_SIGNOFF_DIR ?=

.PHONY: extraction-spef extraction-compare extraction-compare-bad

extraction-spef:
	@[ -f "$(EXTRACTION_DATABASE)" ] || { echo "extraction: FAIL no database $(EXTRACTION_DATABASE)"; exit 1; }
	@mkdir -p $(EXTRACTION_OUT)
	EXTRACTION_DATABASE=$(EXTRACTION_DATABASE) EXTRACTION_OUT=$(EXTRACTION_OUT) \
	  EXTRACTION_SETTINGS=$(EXTRACTION_SETTINGS) SDC_FILE=constraints/tcon_func.sdc \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 2 -log $(EXTRACTION_OUT)/extraction.log \
	  scripts/extraction_spef.tcl > /dev/null
	@grep '^extraction:' $(EXTRACTION_OUT)/extraction.log

# Net by net, each corner of the layout tool's files against sign-off's
extraction-compare:
	@[ -d "$(EXTRACTION_SIGNOFF_DIR)" ] || { echo "extraction: FAIL no sign-off folder $(EXTRACTION_SIGNOFF_DIR)"; exit 1; }
	@status=0; for corner in slow fast; do \
	  python3 scripts/extraction_compare.py --nets $(EXTRACTION_OUT)/nets.txt \
	    --flow $(EXTRACTION_OUT)/$$corner.spef --signoff $$(ls $(EXTRACTION_SIGNOFF_DIR)/$${corner}_*.spef) \
	    --report $(EXTRACTION_OUT)/compare_$$corner.txt || status=1; \
	done; exit $$status

# A truncated SPEF must stop the comparison
extraction-compare-bad:
	@if python3 scripts/extraction_compare.py --nets tests/cases/extraction/nets.txt \
	    --flow tests/cases/extraction/truncated.spef --signoff tests/cases/extraction/truncated.spef \
	    --report $(EXTRACTION_BUILD)/compare_bad.txt; then \
	  echo "extraction: FAIL the comparison passed a truncated SPEF"; exit 1; fi
	@echo "extraction: PASS the comparison fails on a truncated SPEF"

# Link ports and clock arrivals at each corner and mode, on the layout
# tool's files of each setting and on sign-off's
EXTRACTION_TIMING_SETS ?= eco_stage extraction_3_0 signoff

.PHONY: extraction-timing extraction-clock

extraction-timing:
	@mkdir -p $(EXTRACTION_BUILD)/timing
	@status=0; for set in $(EXTRACTION_TIMING_SETS); do for corner in slow fast; do for mode in func shift; do \
	  if [ $$set = signoff ]; then spef=$$(ls $(EXTRACTION_SIGNOFF_DIR)/$${corner}_*.spef); \
	  else spef=$(EXTRACTION_BUILD)/$$set/$$corner.spef; fi; \
	  log=$(EXTRACTION_BUILD)/timing/$${set}_$${mode}_$$corner.log; \
	  EXTRACTION_CORNER=$$corner EXTRACTION_MODE=$$mode EXTRACTION_LABEL=$$set EXTRACTION_SPEF=$$spef \
	    EXTRACTION_DATABASE=$(EXTRACTION_DATABASE) \
	    $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 2 -log $$log scripts/extraction_timing.tcl > /dev/null && \
	  grep -q "^extraction_timing: .* arrival" $$log || { echo "extraction_timing: FAIL $$set $$mode $$corner"; status=1; }; \
	done; done; done; \
	grep -h '^extraction_timing:' $(EXTRACTION_BUILD)/timing/*.log > $(EXTRACTION_BUILD)/timing/summary.txt; exit $$status

# The clock tree check on the slow corner file of each setting
extraction-clock:
	@status=0; for set in $(EXTRACTION_TIMING_SETS); do \
	  if [ $$set = signoff ]; then spef=$$(ls $(EXTRACTION_SIGNOFF_DIR)/slow_*.spef); \
	  else spef=$(EXTRACTION_BUILD)/$$set/slow.spef; fi; \
	  CHECK_DATABASE=$(EXTRACTION_DATABASE) CHECK_SPEF=$$spef CHECK_SDC=constraints/tcon_func.sdc \
	    CHECK_LIMITS=$(CHECK_LIMITS) $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 2 -log $(EXTRACTION_BUILD)/clock_$$set.log \
	    scripts/check_clock_tree.tcl > /dev/null || status=1; \
	  grep '^clock_tree: figure\|^clock_tree: parasitics' $(EXTRACTION_BUILD)/clock_$$set.log; \
	done; exit $$status
