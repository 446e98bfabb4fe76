# ----------------------------------------------------------------------------
# capture.mk   At-speed capture timing by domain and pattern check
# ----------------------------------------------------------------------------

CAPTURE_BUILD    ?= $(BUILD)/capture
CAPTURE_DATABASE ?= $(RESULTS_DIR)/6_final.odb
CAPTURE_SPEF_DIR ?=
CAPTURE_SDC      := constraints/tcon_capture.sdc
CAPTURE_MASKED   := constraints/capture_masked_endpoints.txt
CAPTURE_CASES    := tests/cases/capture_patterns

.PHONY: capture-timing check-capture-patterns check-capture-patterns-bad

# ============================================================================
# Capture timing by functional domain
# ============================================================================

# Slack of the capture mode grouped by the functional clock of the launch and
# capture registers, one corner a session, on sign-off's parasitics
# (CAPTURE_SPEF_DIR is a sign-off run's parasitics folder)
capture-timing:
	@[ -f "$(CAPTURE_DATABASE)" ] || { echo "capture_timing: FAIL no database $(CAPTURE_DATABASE)"; exit 1; }
	@[ -d "$(CAPTURE_SPEF_DIR)" ] || { echo "capture_timing: FAIL no SPEF folder '$(CAPTURE_SPEF_DIR)'"; exit 1; }
	@mkdir -p $(CAPTURE_BUILD)
	CAPTURE_STEP=domains CAPTURE_DOMAINS=$(CAPTURE_BUILD)/domains.txt CAPTURE_LABEL=func \
	  CAPTURE_LIBS="$(SLOW_LIB_FILES)" CAPTURE_DATABASE=$(CAPTURE_DATABASE) \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 4 -log $(CAPTURE_BUILD)/domains.log scripts/capture_timing.tcl > /dev/null
	@grep -q '^capture_timing: [0-9]* clocked cells' $(CAPTURE_BUILD)/domains.log || \
	  { grep '^capture_timing:' $(CAPTURE_BUILD)/domains.log; echo "capture_timing: FAIL no domain list"; exit 1; }
	@status=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; typ) libs="$(TYP_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	  spef=$$(ls $(CAPTURE_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -n 1); \
	  [ -n "$$spef" ] || { echo "capture_timing: FAIL no $$corner SPEF in $(CAPTURE_SPEF_DIR)"; status=1; continue; }; \
	  CAPTURE_STEP=paths CAPTURE_DOMAINS=$(CAPTURE_BUILD)/domains.txt CAPTURE_LABEL=$$corner CAPTURE_LIBS="$$libs" \
	    CAPTURE_DATABASE=$(CAPTURE_DATABASE) CAPTURE_SPEF=$$spef CAPTURE_SETUP_MARGIN=0.30 CAPTURE_HOLD_MARGIN=0.05 \
	    CAPTURE_DETAIL=$(CAPTURE_BUILD)/$$corner.detail \
	    $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 4 -log $(CAPTURE_BUILD)/$$corner.log scripts/capture_timing.tcl > /dev/null; \
	  grep -q '^capture_timing: .* endpoints' $(CAPTURE_BUILD)/$$corner.log || \
	    { echo "capture_timing: FAIL $$corner gave no slack"; status=1; }; \
	done; \
	grep -h '^capture_timing:' $(CAPTURE_BUILD)/slow.log $(CAPTURE_BUILD)/typ.log $(CAPTURE_BUILD)/fast.log \
	  > $(CAPTURE_BUILD)/summary.txt; cat $(CAPTURE_BUILD)/summary.txt; exit $$status

# ============================================================================
# Transition patterns
# ============================================================================

# The pattern generator's transition set against the capture constraints and
# the masked endpoints
check-capture-patterns:
	@[ -n "$(CAPTURE_PATTERNS)" ] || { echo "capture_patterns: FAIL no pattern file given (CAPTURE_PATTERNS)"; exit 1; }
	tclsh scripts/capture_patterns.tcl $(CAPTURE_SDC) $(CAPTURE_MASKED) $(CAPTURE_PATTERNS)

# The check passes the clean case and fails each planted one with its own
# message
CAPTURE_FAULTS := unmasked:pattern.1.unloads.u_core.u_spi_slave.miso_shift.7.*as.1 \
                  reset_low:pattern.2.holds.rst_n.at.0 \
                  strobed:pattern.0.strobes.outputs \
                  fast_capture:launch.to.capture.takes.10.0.ns

check-capture-patterns-bad:
	@mkdir -p $(CAPTURE_BUILD)
	tclsh scripts/capture_patterns.tcl $(CAPTURE_SDC) $(CAPTURE_CASES)/masked.txt $(CAPTURE_CASES)/good.pat
	@status=0; for fault in $(CAPTURE_FAULTS); do \
	  case=$${fault%%:*}; message=$${fault#*:}; log=$(CAPTURE_BUILD)/$$case.log; \
	  if tclsh scripts/capture_patterns.tcl $(CAPTURE_SDC) $(CAPTURE_CASES)/masked.txt $(CAPTURE_CASES)/$$case.pat \
	      > $$log 2>&1; then \
	    echo "capture_patterns: FAIL $$case.pat passed"; status=1; \
	  elif grep -q "^capture_patterns: FAIL $$message" $$log; then \
	    echo "capture_patterns: $$case.pat fails as planted: $$(grep -m 1 '^capture_patterns: FAIL' $$log)"; \
	  else \
	    cat $$log; echo "capture_patterns: FAIL $$case.pat failed, but not on its planted fault"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "check: PASS capture-patterns fails on each planted pattern file"; exit $$status
