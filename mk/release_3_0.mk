# ----------------------------------------------------------------------------
# release_3_0.mk   Release 3.0 clock-gated revision on new base masks
# ----------------------------------------------------------------------------

RELEASE_3_0_BUILD   := $(BUILD)/release_3_0
RELEASE_3_0_SRC     := $(RELEASE_3_0_BUILD)/src
RELEASE_3_0_PATCHES := eco/revision_3_0.patch eco/clock_gating_3_0.patch

.PHONY: release-3-0-source

# ============================================================================
# Sources
# ============================================================================

# Release 2.0's patched copy with the revision patch and then the gating
# patch on top. The copy is made again only when a patch or the sources
# change in content.
release-3-0-source: derivative-source
	@hash=$$(cat $(DERIVATIVE_SRC)/.sources $(RELEASE_3_0_PATCHES) | sha256sum | cut -c 1-64); \
	if [ -f $(RELEASE_3_0_SRC)/.sources ] && [ "$$(cat $(RELEASE_3_0_SRC)/.sources)" = "$$hash" ]; then \
	  echo "release-3-0-source: $(RELEASE_3_0_SRC) is up to date"; exit 0; fi; \
	rm -rf $(RELEASE_3_0_SRC).new && mkdir -p $(RELEASE_3_0_SRC).new && \
	cp -r $(addprefix $(DERIVATIVE_SRC)/,$(ECO_DIRS) $(ECO_FILES)) $(RELEASE_3_0_SRC).new/ && \
	for patch in $(RELEASE_3_0_PATCHES); do \
	  patch -p1 -d $(RELEASE_3_0_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$patch >> $(RELEASE_3_0_SRC).new/patch.log 2>&1 || \
	    { cat $(RELEASE_3_0_SRC).new/patch.log; echo "release-3-0-source: FAIL $$patch does not apply cleanly"; exit 1; }; \
	  if find $(RELEASE_3_0_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    cat $(RELEASE_3_0_SRC).new/patch.log; echo "release-3-0-source: FAIL $$patch left rejects"; exit 1; fi; \
	done; \
	sed -i 's|"$(DERIVATIVE_SRC)/|"$(RELEASE_3_0_SRC)/|g' $(RELEASE_3_0_SRC).new/design.json; \
	if grep -q '$(DERIVATIVE_SRC)/' $(RELEASE_3_0_SRC).new/design.json; then \
	  echo "release-3-0-source: FAIL design.json still names $(DERIVATIVE_SRC)"; exit 1; fi; \
	echo "$$hash" > $(RELEASE_3_0_SRC).new/.sources; \
	rm -rf $(RELEASE_3_0_SRC) && mv $(RELEASE_3_0_SRC).new $(RELEASE_3_0_SRC); \
	grep -E '^patching file' $(RELEASE_3_0_SRC)/patch.log; \
	echo "release-3-0-source: $(RELEASE_3_0_PATCHES) applied in $(RELEASE_3_0_SRC)"

# ============================================================================
# Testbench
# ============================================================================

# The locked testbench on release 3.0's RTL, every run of design.json. A
# run also fails on an assertion of the RTL, which the testbench's own
# verdict does not see.
RELEASE_3_0_BENCH      := $(RELEASE_3_0_BUILD)/bench
RELEASE_3_0_BENCH_JSON  = python3 -c 'import json, sys; d = json.load(open("$(RELEASE_3_0_SRC)/design.json")); \
                          print(" ".join(eval(sys.argv[1])))'
RELEASE_3_0_RUNS       ?= workload bist reset_link reset_core reset_pin self_refresh spi errors abort

.PHONY: release-3-0-bench

release-3-0-bench: release-3-0-source
	@$(MAKE) --no-print-directory bench BENCH_BUILD=$(RELEASE_3_0_BENCH) \
	  BENCH_RTL="$$($(RELEASE_3_0_BENCH_JSON) 'd["files"]')" \
	  BENCH_TB="$$($(RELEASE_3_0_BENCH_JSON) 'd["bench"]["files"]')" \
	  BENCH_RUNS="$(RELEASE_3_0_RUNS)"
	@status=0; for run in $(RELEASE_3_0_RUNS); do \
	  if grep -q '^ERROR: ' $(RELEASE_3_0_BENCH)/$$run.log; then \
	    echo "$$run: FAIL $$(grep -c '^ERROR: ' $(RELEASE_3_0_BENCH)/$$run.log) assertion errors, first:"; \
	    grep -m 1 '^ERROR: ' $(RELEASE_3_0_BENCH)/$$run.log; status=1; fi; \
	done; exit $$status
