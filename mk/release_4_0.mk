# ----------------------------------------------------------------------------
# release_4_0.mk   Release 4.0 production test revision on new base masks
# ----------------------------------------------------------------------------

RELEASE_4_0_BUILD   := $(BUILD)/release_4_0
RELEASE_4_0_SRC     := $(RELEASE_4_0_BUILD)/src
RELEASE_4_0_PATCHES := eco/revision_4_0.patch eco/dft_4_0.patch

.PHONY: release-4-0-source

# ============================================================================
# Sources
# ============================================================================

# Release 3.0's patched copy with the revision patch and then the test
# logic patch on top
release-4-0-source: release-3-0-source
	@hash=$$(cat $(RELEASE_3_0_SRC)/.sources $(RELEASE_4_0_PATCHES) | sha256sum | cut -c 1-64); \
	if [ -f $(RELEASE_4_0_SRC)/.sources ] && [ "$$(cat $(RELEASE_4_0_SRC)/.sources)" = "$$hash" ]; then \
	  echo "release-4-0-source: $(RELEASE_4_0_SRC) is up to date"; exit 0; fi; \
	rm -rf $(RELEASE_4_0_SRC).new && mkdir -p $(RELEASE_4_0_SRC).new && \
	cp -r $(addprefix $(RELEASE_3_0_SRC)/,$(ECO_DIRS) $(ECO_FILES)) $(RELEASE_4_0_SRC).new/ && \
	for patch in $(RELEASE_4_0_PATCHES); do \
	  patch -p1 -d $(RELEASE_4_0_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$patch >> $(RELEASE_4_0_SRC).new/patch.log 2>&1 || \
	    { cat $(RELEASE_4_0_SRC).new/patch.log; echo "release-4-0-source: FAIL $$patch does not apply cleanly"; exit 1; }; \
	  if find $(RELEASE_4_0_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    cat $(RELEASE_4_0_SRC).new/patch.log; echo "release-4-0-source: FAIL $$patch left rejects"; exit 1; fi; \
	done; \
	sed -i 's|"$(RELEASE_3_0_SRC)/|"$(RELEASE_4_0_SRC)/|g' $(RELEASE_4_0_SRC).new/design.json; \
	if grep -q '$(RELEASE_3_0_SRC)/' $(RELEASE_4_0_SRC).new/design.json; then \
	  echo "release-4-0-source: FAIL design.json still names $(RELEASE_3_0_SRC)"; exit 1; fi; \
	echo "$$hash" > $(RELEASE_4_0_SRC).new/.sources; \
	rm -rf $(RELEASE_4_0_SRC) && mv $(RELEASE_4_0_SRC).new $(RELEASE_4_0_SRC); \
	grep -E '^patching file' $(RELEASE_4_0_SRC)/patch.log; \
	echo "release-4-0-source: $(RELEASE_4_0_PATCHES) applied in $(RELEASE_4_0_SRC)"

# ============================================================================
# Testbench
# ============================================================================

# The locked testbench on release 4.0's RTL, every run of design.json. A
# run also fails on an assertion of the RTL, which the testbench's own
# verdict does not see.
RELEASE_4_0_BENCH      := $(RELEASE_4_0_BUILD)/bench
RELEASE_4_0_BENCH_JSON  = python3 -c 'import json, sys; d = json.load(open("$(RELEASE_4_0_SRC)/design.json")); \
                          print(" ".join(eval(sys.argv[1])))'
RELEASE_4_0_RUNS       ?= workload bist reset_link reset_core reset_pin self_refresh spi errors abort

.PHONY: release-4-0-bench

release-4-0-bench: release-4-0-source
	@$(MAKE) --no-print-directory bench BENCH_BUILD=$(RELEASE_4_0_BENCH) \
	  BENCH_RTL="$$($(RELEASE_4_0_BENCH_JSON) 'd["files"]')" \
	  BENCH_TB="$$($(RELEASE_4_0_BENCH_JSON) 'd["bench"]["files"]')" \
	  BENCH_RUNS="$(RELEASE_4_0_RUNS)"
	@status=0; for run in $(RELEASE_4_0_RUNS); do \
	  if grep -q '^ERROR: ' $(RELEASE_4_0_BENCH)/$$run.log; then \
	    echo "$$run: FAIL $$(grep -c '^ERROR: ' $(RELEASE_4_0_BENCH)/$$run.log) assertion errors, first:"; \
	    grep -m 1 '^ERROR: ' $(RELEASE_4_0_BENCH)/$$run.log; status=1; fi; \
	done; exit $$status

# ============================================================================
# Testbench lines
# ============================================================================

# Release 4.0 may change the testbench's REVISION constant and no other
# line of release 3.0's testbench
RELEASE_4_0_LINES_BAD := $(RELEASE_4_0_BUILD)/bench_lines_bad

.PHONY: release-4-0-bench-lines release-4-0-bench-lines-bad

release-4-0-bench-lines: release-4-0-source
	tclsh scripts/bench_lines.tcl $(RELEASE_3_0_SRC)/tb $(RELEASE_4_0_SRC)/tb

# The testbench with the test pins driven high from the start
release-4-0-bench-lines-bad: release-4-0-source
	@rm -rf $(RELEASE_4_0_LINES_BAD) && mkdir -p $(RELEASE_4_0_LINES_BAD) && \
	  cp -r $(RELEASE_4_0_SRC)/tb $(RELEASE_4_0_LINES_BAD)/
	@sed -i "s|^  logic        test_mode = 1'b0;$$|  logic        test_mode = 1'b1;|" $(RELEASE_4_0_LINES_BAD)/tb/tcon_tb.sv
	@! cmp -s $(RELEASE_4_0_LINES_BAD)/tb/tcon_tb.sv $(RELEASE_4_0_SRC)/tb/tcon_tb.sv || \
	  { echo "check: FAIL bench-lines planted fault did not change the testbench"; exit 1; }
	@if tclsh scripts/bench_lines.tcl $(RELEASE_3_0_SRC)/tb $(RELEASE_4_0_LINES_BAD)/tb \
	    > $(RELEASE_4_0_LINES_BAD)/check.log 2>&1; then \
	  cat $(RELEASE_4_0_LINES_BAD)/check.log; echo "check: FAIL bench-lines passed a changed test_mode line"; exit 1; fi
	@grep -q '^bench_lines: FAIL tcon_tb.sv line 62 ' $(RELEASE_4_0_LINES_BAD)/check.log || \
	  { cat $(RELEASE_4_0_LINES_BAD)/check.log; echo "check: FAIL bench-lines failed, but not on line 62"; exit 1; }
	@echo "check: PASS bench-lines fails on a testbench whose test_mode line 62 changed"

# ============================================================================
# Synthesis
# ============================================================================

RELEASE_4_0_SYNTH         := $(RELEASE_4_0_BUILD)/synth
RELEASE_4_0_SYNTH_THREADS ?= 4

.PHONY: release-4-0-synth

release-4-0-synth: $(RELEASE_4_0_SYNTH)/tcon_top.v
	@echo "release-4-0-synth: $$(grep -c '^ *sg13g2_slgcp_1 ' $<) clock gates in $<"

$(RELEASE_4_0_SYNTH)/files.f: release-4-0-source
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(RELEASE_4_0_SRC)/design.json")); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE_4_0_SYNTH)/sources.stamp: release-4-0-source
	@mkdir -p $(@D)
	@sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_4_0_SRC)/design.json"))["files"]))') \
	  > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE_4_0_SYNTH)/tcon_top.v: $(RELEASE_4_0_SYNTH)/files.f $(RELEASE_4_0_SYNTH)/sources.stamp $(SYNTH_SCRIPT) \
                                 $(SYNTH_SDC)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -files $< -sdc $(SYNTH_SDC) -out $(RELEASE_4_0_SYNTH) \
	  -threads $(RELEASE_4_0_SYNTH_THREADS) -keep "$(SYNTH_UNITS)" > $(RELEASE_4_0_SYNTH)/synth.log 2>&1 || \
	  { tail -n 40 $(RELEASE_4_0_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E '$(SYNTH_SDC_FAILED)' $(RELEASE_4_0_SYNTH)/synth.log > $(RELEASE_4_0_SYNTH)/sdc_failures.txt || true
	@if [ -s $(RELEASE_4_0_SYNTH)/sdc_failures.txt ]; then \
	  cat $(RELEASE_4_0_SYNTH)/sdc_failures.txt; echo "synth: a constraint failed or names nothing"; rm -f $@; exit 1; fi
	@cat $(RELEASE_4_0_SYNTH)/units.txt
