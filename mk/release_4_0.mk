# ----------------------------------------------------------------------------
# release_4_0.mk   Release 4.0 production test revision on new base masks
# ----------------------------------------------------------------------------

RELEASE_4_0_BUILD   := $(BUILD)/release_4_0
RELEASE_4_0_SRC     := $(RELEASE_4_0_BUILD)/src
RELEASE_4_0_PATCHES := eco/revision_4_0.patch eco/dft_4_0.patch eco/scan_black_4_0.patch

.PHONY: release-4-0-source

# ============================================================================
# Sources
# ============================================================================

# Release 3.0's patched copy with the revision patch, the test logic patch
# and the self-refresh scan's black path on top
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

# The same runs in Verilator, which sign-off's bench check uses
.PHONY: release-4-0-bench-verilator

release-4-0-bench-verilator: release-4-0-source
	@$(MAKE) --no-print-directory bench-verilator BENCH_BUILD=$(RELEASE_4_0_BENCH) \
	  BENCH_RTL="$$($(RELEASE_4_0_BENCH_JSON) 'd["files"]')" \
	  BENCH_TB="$$($(RELEASE_4_0_BENCH_JSON) 'd["bench"]["files"]')" \
	  BENCH_RUNS="$(RELEASE_4_0_RUNS)"

# ============================================================================
# Extra testbench
# ============================================================================

# The extra testbench's runs on release 4.0's RTL, each failing also on an
# assertion of the RTL. The unfixed target runs scan_black on the RTL with
# the black path patch taken out again, where the black group after a
# 1-line stored frame loads a cycle early: the run must fail on pixel
# (399, 0) and on the scan's load assertion.
RELEASE_4_0_EXTRA      := $(RELEASE_4_0_BUILD)/extra_bench
RELEASE_4_0_EXTRA_RUNS ?= clock_stop bist_fault long_line scan_black
RELEASE_4_0_EXTRA_TB    = tests/bench/tcon_extra_tb.sv $(RELEASE_4_0_SRC)/tb/tcon_spi_master.sv

# $(1) RTL folder, $(2) bench folder, $(3) runs
release_4_0_extra_bench = $(MAKE) --no-print-directory bench BENCH_BUILD=$(2) BENCH_TOP=tcon_extra_tb \
  BENCH_RTL="$$($(RELEASE_4_0_BENCH_JSON) 'd["files"]' | sed "s|$(RELEASE_4_0_SRC)/rtl/|$(1)/|g")" \
  BENCH_TB="$(RELEASE_4_0_EXTRA_TB)" BENCH_RUNS="$(3)"

.PHONY: release-4-0-extra-bench release-4-0-extra-bench-unfixed

release-4-0-extra-bench: release-4-0-source
	@$(call release_4_0_extra_bench,$(RELEASE_4_0_SRC)/rtl,$(RELEASE_4_0_EXTRA),$(RELEASE_4_0_EXTRA_RUNS))
	@status=0; for run in $(RELEASE_4_0_EXTRA_RUNS); do \
	  if grep -q '^ERROR: ' $(RELEASE_4_0_EXTRA)/$$run.log; then \
	    echo "$$run: FAIL $$(grep -c '^ERROR: ' $(RELEASE_4_0_EXTRA)/$$run.log) assertion errors, first:"; \
	    grep -m 1 '^ERROR: ' $(RELEASE_4_0_EXTRA)/$$run.log; status=1; fi; \
	done; exit $$status
	@grep -h '^NOTE' $(RELEASE_4_0_EXTRA)/scan_black.log

release-4-0-extra-bench-unfixed: release-4-0-source
	@folder=$(RELEASE_4_0_EXTRA)/unfixed; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_4_0_SRC)/rtl $$folder/ && \
	patch -R -p1 -d $$folder --batch --fuzz=0 --no-backup-if-mismatch < eco/scan_black_4_0.patch \
	  > $$folder/patch.log 2>&1 || \
	  { cat $$folder/patch.log; echo "check: FAIL eco/scan_black_4_0.patch does not come out of the copy"; exit 1; }; \
	if $(call release_4_0_extra_bench,$$folder/rtl,$$folder,scan_black) > $$folder/summary.txt 2>&1; then \
	  cat $$folder/summary.txt; echo "check: FAIL scan_black passed without the black path patch"; exit 1; fi; \
	grep -q 'ERROR [0-9]* store frame 0 pixel (399, 0) is 000000' $$folder/scan_black.log || \
	  { grep -m 5 ERROR $$folder/scan_black.log; echo "check: FAIL scan_black failed, but not on pixel (399, 0)"; exit 1; }; \
	grep -q '^ERROR: .*frame_control.sv:[0-9]*: .*assertion failed' $$folder/scan_black.log || \
	  { echo "check: FAIL scan_black without the patch set off no assertion in frame control"; exit 1; }; \
	echo "check: PASS scan_black fails without the black path patch: $$(grep -m 1 'BENCH FAIL' $$folder/scan_black.log)"

# Releases 1.1 to 3.0 keep their RTL as taped out, with the early black
# group: scan_black must fail on pixel (399, 0) on each of their sources
RELEASE_4_0_EXTRA_EARLIER := 1.1:.:design.json 1.2:$(ECO_SRC):$(ECO_SRC)/design.json \
                             2.0:$(DERIVATIVE_SRC):$(DERIVATIVE_SRC)/design.json \
                             3.0:$(RELEASE_3_0_SRC):$(RELEASE_3_0_SRC)/design.json

.PHONY: release-4-0-extra-bench-earlier

release-4-0-extra-bench-earlier: release-3-0-source
	@for entry in $(RELEASE_4_0_EXTRA_EARLIER); do \
	  release=$${entry%%:*}; json=$${entry##*:}; folder=$(RELEASE_4_0_EXTRA)/release_$$release; \
	  files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$json); \
	  spi=$$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] \
	    if f.endswith("tcon_spi_master.sv")))' $$json); \
	  if $(MAKE) --no-print-directory bench BENCH_BUILD=$$folder BENCH_TOP=tcon_extra_tb BENCH_RTL="$$files" \
	      BENCH_TB="tests/bench/tcon_extra_tb.sv $$spi" BENCH_RUNS=scan_black > $$folder.txt 2>&1; then \
	    echo "check: FAIL scan_black passed on release $$release's RTL"; exit 1; fi; \
	  grep -q 'ERROR [0-9]* store frame 0 pixel (399, 0) is 000000' $$folder/scan_black.log || \
	    { grep -m 5 ERROR $$folder/scan_black.log; echo "check: FAIL release $$release failed scan_black, but not on pixel (399, 0)"; exit 1; }; \
	  echo "release $$release: $$(grep -m 1 'BENCH FAIL' $$folder/scan_black.log)"; \
	done
	@echo "check: PASS releases 1.1 to 3.0 show the early black group"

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

# ============================================================================
# Unit benches
# ============================================================================

# The register file and panel benches on release 4.0's RTL, from release
# 3.0's patched benches with the 4.0 patch on top, and the SRAM wrapper
# bench in test mode and function
RELEASE_4_0_UNIT       := $(RELEASE_4_0_BUILD)/unit
RELEASE_4_0_UNIT_SRC   := $(RELEASE_4_0_UNIT)/src
RELEASE_4_0_UNIT_BAD   := $(RELEASE_4_0_UNIT)/bad
RELEASE_4_0_UNIT_PATCH := eco/unit_benches_4_0.patch

.PHONY: release-4-0-unit-benches release-4-0-unit-bench-source release-4-0-unit-spi-regs release-4-0-unit-panel \
        release-4-0-unit-sram-test release-4-0-unit-sram-test-bad

# $(1) RTL folder, $(2) log, $(3) bench folder
release_4_0_spi_regs_sim = $(SIM) $(SIM_FLAGS) $(call release_3_0_unit_files,$(SPI_REGS_FILES),$(1),$(3)) > $(2) 2>&1
release_4_0_panel_sim    = $(SIM) $(SIM_FLAGS) --seed $(CORE_SEED) \
                           $(call release_3_0_unit_files,$(CORE_SOURCES),$(1),$(3)) \
                           $(3)/tests/unit/panel_tb.sv --top panel_tb > $(2) 2>&1

release-4-0-unit-benches: release-4-0-unit-spi-regs release-4-0-unit-panel release-4-0-unit-sram-test

release-4-0-unit-bench-source: release-3-0-unit-bench-source
	@rm -rf $(RELEASE_4_0_UNIT_SRC).new && mkdir -p $(RELEASE_4_0_UNIT_SRC).new/tests/unit && \
	cp $(RELEASE_3_0_UNIT_SRC)/tests/unit/spi_regs_tb.sv $(RELEASE_3_0_UNIT_SRC)/tests/unit/panel_tb.sv \
	  $(RELEASE_4_0_UNIT_SRC).new/tests/unit/ && \
	patch -p1 -d $(RELEASE_4_0_UNIT_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(RELEASE_4_0_UNIT_PATCH) > $(RELEASE_4_0_UNIT_SRC).new/patch.log 2>&1 || \
	  { cat $(RELEASE_4_0_UNIT_SRC).new/patch.log; \
	    echo "release-4-0-unit-bench-source: FAIL $(RELEASE_4_0_UNIT_PATCH) does not apply cleanly"; exit 1; }; \
	if find $(RELEASE_4_0_UNIT_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  cat $(RELEASE_4_0_UNIT_SRC).new/patch.log; \
	  echo "release-4-0-unit-bench-source: FAIL $(RELEASE_4_0_UNIT_PATCH) left rejects"; exit 1; fi; \
	rm -rf $(RELEASE_4_0_UNIT_SRC) && mv $(RELEASE_4_0_UNIT_SRC).new $(RELEASE_4_0_UNIT_SRC); \
	grep -E '^patching file' $(RELEASE_4_0_UNIT_SRC)/patch.log
	@diff -u $(RELEASE_3_0_UNIT_SRC)/tests/unit $(RELEASE_4_0_UNIT_SRC)/tests/unit > $(RELEASE_4_0_UNIT)/benches.diff || true

release-4-0-unit-spi-regs: release-4-0-source release-4-0-unit-bench-source
	$(call release_4_0_spi_regs_sim,$(RELEASE_4_0_SRC)/rtl,$(RELEASE_4_0_UNIT)/spi_regs.log,$(RELEASE_4_0_UNIT_SRC)) || \
	  { tail -n 20 $(RELEASE_4_0_UNIT)/spi_regs.log; exit 1; }
	@$(call CONTROL_VERDICT,$(RELEASE_4_0_UNIT)/spi_regs.log) || { tail -n 20 $(RELEASE_4_0_UNIT)/spi_regs.log; exit 1; }
	@grep -E 'transfers checked|BENCH' $(RELEASE_4_0_UNIT)/spi_regs.log

release-4-0-unit-panel: release-4-0-source release-4-0-unit-bench-source
	$(call release_4_0_panel_sim,$(RELEASE_4_0_SRC)/rtl,$(RELEASE_4_0_UNIT)/panel.log,$(RELEASE_4_0_UNIT_SRC)) || \
	  { tail -n 40 $(RELEASE_4_0_UNIT)/panel.log; exit 1; }
	@grep -E '^(full|panel)' $(RELEASE_4_0_UNIT)/panel.log || true
	@$(call derivative_panel_verdict,$(RELEASE_4_0_UNIT)/panel.log) || \
	  { grep 'BENCH' $(RELEASE_4_0_UNIT)/panel.log | head -n 20; echo "panel_tb: no BENCH PASS"; exit 1; }

# SRAM wrapper bench: $(1) RTL folder, $(2) log
RELEASE_4_0_SRAM_TEST_SEED ?= 1
release_4_0_sram_test_sim = $(SIM) $(SIM_FLAGS) --seed $(RELEASE_4_0_SRAM_TEST_SEED) $(MEMUNITS_SOURCES:rtl/%=$(1)/%) \
                            $(CORE_CELLS) $(1)/cells/tcon_clock_gate.sv tests/unit/sram_test_tb.sv --top sram_test_tb > $(2) 2>&1
release_4_0_sram_test_verdict = $(call CONTROL_VERDICT,$(1)) && ! grep -q '^BENCH ERROR' $(1)

release-4-0-unit-sram-test: release-4-0-source
	@mkdir -p $(RELEASE_4_0_UNIT)
	$(call release_4_0_sram_test_sim,$(RELEASE_4_0_SRC)/rtl,$(RELEASE_4_0_UNIT)/sram_test.log) || \
	  { tail -n 20 $(RELEASE_4_0_UNIT)/sram_test.log; exit 1; }
	@$(call release_4_0_sram_test_verdict,$(RELEASE_4_0_UNIT)/sram_test.log) || \
	  { grep -m 20 'BENCH' $(RELEASE_4_0_UNIT)/sram_test.log; echo "sram_test_tb: no BENCH PASS"; exit 1; }
	@grep -E '^sram_test_tb:|^BENCH' $(RELEASE_4_0_UNIT)/sram_test.log

# Each fault makes one test term act wrongly; the bench must fail on it
# with the message named
release-4-0-unit-sram-test-bad: release-4-0-source
	@for name in bank_enable table_bist bank_capture observe_fold table_bypass line_bypass function_bypass; do \
	  case $$name in \
	    bank_enable)     file=cells/tcon_sram_1p.sv; message='bank macro enabled in test mode'; \
	                     expression='s/assign macro_men = enable \& ~scan_en \& ~test_mode;/assign macro_men = enable \& ~scan_en;/';; \
	    table_bist)      file=cells/tcon_sram_1p.sv; message='table macro enabled in test mode'; \
	                     expression='s/assign macro_bist_men = bist_men \& ~test_mode;/assign macro_bist_men = bist_men;/';; \
	    bank_capture)    file=cells/tcon_sram_1p.sv; message='bank capture register .* in capture'; \
	                     expression='s/(capture_enable \& ~test_mode),/(capture_enable),/';; \
	    observe_fold)    file=cells/tcon_sram_1p.sv; message='observe register .*, expected'; \
	                     expression='s/fold\[i % OBSERVE_BITS\] ^ observe_inputs\[i\];/fold[i % OBSERVE_BITS] ^ observe_inputs[i] ^ (i == 100);/';; \
	    table_bypass)    file=cells/tcon_sram_1p.sv; message='table bypass .*, expected'; \
	                     expression='s/assign capture_data = test_mode ? fold : macro_dout;/assign capture_data = macro_dout;/';; \
	    line_bypass)     file=cells/tcon_sram_2p.sv; message='line buffer B bypass .*, expected'; \
	                     expression='s/b_rdata <= test_mode ? b_fold : b_dout;/b_rdata <= test_mode ? {b_fold[30:0], b_fold[31]} : b_dout;/';; \
	    function_bypass) file=cells/tcon_sram_2p.sv; message='histogram A read .*, expected'; \
	                     expression='s/a_rdata <= test_mode ? a_fold : a_dout;/a_rdata <= (test_mode | a_write) ? a_fold : a_dout;/';; \
	  esac; \
	  folder=$(RELEASE_4_0_UNIT_BAD)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_4_0_SRC)/rtl $$folder/; \
	  sed -i "$$expression" $$folder/rtl/$$file; \
	  ! cmp -s $$folder/rtl/$$file $(RELEASE_4_0_SRC)/rtl/$$file || \
	    { echo "check: FAIL sram-test fault $$name did not change $$file"; exit 1; }; \
	  $(call release_4_0_sram_test_sim,$$folder/rtl,$$folder/sram_test.log); \
	  if $(call release_4_0_sram_test_verdict,$$folder/sram_test.log); then \
	    echo "check: FAIL sram_test_tb passed with fault $$name"; exit 1; fi; \
	  grep -q "^BENCH ERROR at [0-9]*: $$message" $$folder/sram_test.log || \
	    { grep -m 5 'BENCH' $$folder/sram_test.log; echo "check: FAIL sram_test_tb failed on fault $$name, but not with '$$message'"; exit 1; }; \
	  echo "sram-test fault $$name: $$(grep -c '^BENCH ERROR' $$folder/sram_test.log) errors, first: $$(grep -m 1 "^BENCH ERROR at [0-9]*: $$message" $$folder/sram_test.log)"; \
	done
	@echo "check: PASS sram_test_tb fails on every planted test logic fault"

# ============================================================================
# Equivalence with release 3.0 in function
# ============================================================================

# Release 4.0's RTL against release 3.0's with the 4.0 revision patch and
# the self-refresh scan's black path, so that every port, register map and
# macro pin is compared, with test_mode and scan_en held at 0. Only a proof passes: a difference,
# an undecided run or a run out of time fails.
RELEASE_4_0_EQUIV        := $(RELEASE_4_0_BUILD)/equiv
RELEASE_4_0_EQUIV_GOLDEN := $(RELEASE_4_0_EQUIV)/golden
RELEASE_4_0_EQUIV_TIME   ?= 1800
RELEASE_4_0_EQUIV_PROVE  := read_aiger miter.aig; strash; print_stats; dprove -v

# $(1) candidate RTL folder, $(2) work folder
release_4_0_equiv = mkdir -p $(2) && \
  $(RELEASE_4_0_BENCH_JSON) 'd["files"]' | tr ' ' '\n' | \
    sed "s|^$(RELEASE_4_0_SRC)/|$(RELEASE_4_0_EQUIV_GOLDEN)/|" > $(2)/golden.f && \
  $(RELEASE_4_0_BENCH_JSON) 'd["files"]' | tr ' ' '\n' | \
    sed "s|^$(RELEASE_4_0_SRC)/rtl/|$(1)/|" > $(2)/candidate.f && \
  rm -f $(2)/miter.aig && \
  TMPDIR=/tmp yosys -q -l $(2)/miter.log -p "tcl scripts/release_equiv.tcl $(2)/golden.f $(2)/candidate.f $(2)" \
    > /dev/null 2>&1 || { tail -n 20 $(2)/miter.log; echo "release-4-0-equiv: FAIL miter not built"; exit 1; }; \
  (cd $(2) && timeout $(RELEASE_4_0_EQUIV_TIME) yosys-abc -c "$(RELEASE_4_0_EQUIV_PROVE)") > $(2)/prove.log 2>&1; \
  grep -E '^(Networks are|Output 0 of miter)' $(2)/prove.log; \
  grep -q '^Networks are equivalent' $(2)/prove.log

.PHONY: release-4-0-equiv-golden release-4-0-equiv release-4-0-equiv-bad

# Release 3.0's copy with the revision patch and the black path, made again
# only when one of them changes in content
RELEASE_4_0_EQUIV_PATCHES := eco/revision_4_0.patch eco/scan_black_4_0.patch

release-4-0-equiv-golden: release-3-0-source
	@hash=$$(cat $(RELEASE_3_0_SRC)/.sources $(RELEASE_4_0_EQUIV_PATCHES) | sha256sum | cut -c 1-64); \
	if [ -f $(RELEASE_4_0_EQUIV_GOLDEN)/.sources ] && [ "$$(cat $(RELEASE_4_0_EQUIV_GOLDEN)/.sources)" = "$$hash" ]; then \
	  exit 0; fi; \
	rm -rf $(RELEASE_4_0_EQUIV_GOLDEN).new && mkdir -p $(RELEASE_4_0_EQUIV_GOLDEN).new && \
	cp -r $(RELEASE_3_0_SRC)/rtl $(RELEASE_3_0_SRC)/tb $(RELEASE_4_0_EQUIV_GOLDEN).new/ && \
	for patch in $(RELEASE_4_0_EQUIV_PATCHES); do \
	  patch -p1 -d $(RELEASE_4_0_EQUIV_GOLDEN).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$patch >> $(RELEASE_4_0_EQUIV_GOLDEN).new/patch.log 2>&1 || \
	    { cat $(RELEASE_4_0_EQUIV_GOLDEN).new/patch.log; echo "release-4-0-equiv: FAIL $$patch"; exit 1; }; \
	done; \
	echo "$$hash" > $(RELEASE_4_0_EQUIV_GOLDEN).new/.sources; \
	rm -rf $(RELEASE_4_0_EQUIV_GOLDEN) && mv $(RELEASE_4_0_EQUIV_GOLDEN).new $(RELEASE_4_0_EQUIV_GOLDEN)

release-4-0-equiv: release-4-0-source release-4-0-equiv-golden
	@$(call release_4_0_equiv,$(RELEASE_4_0_SRC)/rtl,$(RELEASE_4_0_EQUIV)/function) && \
	  echo "release-4-0-equiv: PASS release 4.0 equals release 3.0 with test_mode and scan_en at 0" || \
	  { echo "release-4-0-equiv: FAIL see $(RELEASE_4_0_EQUIV)/function/prove.log"; exit 1; }

# The BIST enable of every single-port macro also held off by a BIST
# write at test_mode 0
release-4-0-equiv-bad: release-4-0-source release-4-0-equiv-golden
	@folder=$(RELEASE_4_0_EQUIV)/bad; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_4_0_SRC)/rtl $$folder/; \
	sed -i 's/assign macro_bist_en  = bist_en \& ~test_mode;/assign macro_bist_en  = bist_en \& ~(test_mode | bist_wen);/' \
	  $$folder/rtl/cells/tcon_sram_1p.sv; \
	! cmp -s $$folder/rtl/cells/tcon_sram_1p.sv $(RELEASE_4_0_SRC)/rtl/cells/tcon_sram_1p.sv || \
	  { echo "check: FAIL release-4-0-equiv fault did not change tcon_sram_1p.sv"; exit 1; }; \
	if $(call release_4_0_equiv,$$folder/rtl,$$folder/work); then \
	  echo "check: FAIL release-4-0-equiv passed with the BIST enable held off by a write"; exit 1; fi; \
	grep -q '^Networks are NOT EQUIVALENT' $$folder/work/prove.log || \
	  { echo "check: FAIL release-4-0-equiv gave no answer with the BIST enable held off by a write"; exit 1; }
	@echo "check: PASS release-4-0-equiv finds the BIST enable held off by a write not equal"

# ============================================================================
# Synthesized netlist against the RTL
# ============================================================================

# Every compare point of release 4.0's synthesized netlist against its own
# RTL, once in function and once with test_mode free, which also compares
# the bypass folds and the held-off macro pins. The netlist has no chains
# yet, so test_mode reaches no scan output.
RELEASE_4_0_EQUIV_SYNTH := $(RELEASE_4_0_BUILD)/equiv_netlist

.PHONY: release-4-0-equiv-synth release-4-0-equiv-synth-bad

release-4-0-equiv-synth: release-4-0-synth
	@mkdir -p $(RELEASE_4_0_EQUIV_SYNTH); status=0; for mode in 0 free; do \
	  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_TEST_MODE=$$mode $(EQUIV_SCRIPT) tcon_top $(RELEASE_4_0_SYNTH)/files.f \
	    $(RELEASE_4_0_SYNTH)/tcon_top.v $(RELEASE_4_0_SYNTH)/stages $(RELEASE_4_0_EQUIV_SYNTH)/test_mode_$$mode \
	    > $(RELEASE_4_0_EQUIV_SYNTH)/test_mode_$$mode.log 2>&1 && \
	  echo "release-4-0-equiv-synth: PASS test_mode $$mode: $$(grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9])' \
	    $(RELEASE_4_0_EQUIV_SYNTH)/test_mode_$$mode.log)" || \
	  { echo "release-4-0-equiv-synth: FAIL test_mode $$mode: $$(grep -m 1 -o 'Verdict: .*' \
	    $(RELEASE_4_0_EQUIV_SYNTH)/test_mode_$$mode.log | cut -c 1-300)"; status=1; }; \
	done; exit $$status

# The RTL with the single-port macros' BIST enable forced on in test mode
# in place of held off: with test_mode free the netlist must differ from
# it at the macro pins, and in function not
release-4-0-equiv-synth-bad: release-4-0-synth
	@folder=$(RELEASE_4_0_EQUIV_SYNTH)/bad; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_4_0_SRC)/rtl $$folder/; \
	sed -i 's/assign macro_bist_en  = bist_en \& ~test_mode;/assign macro_bist_en  = bist_en | test_mode;/' \
	  $$folder/rtl/cells/tcon_sram_1p.sv; \
	! cmp -s $$folder/rtl/cells/tcon_sram_1p.sv $(RELEASE_4_0_SRC)/rtl/cells/tcon_sram_1p.sv || \
	  { echo "check: FAIL release-4-0-equiv-synth fault did not change tcon_sram_1p.sv"; exit 1; }; \
	sed 's|^$(RELEASE_4_0_SRC)/rtl/|'"$$folder"'/rtl/|' $(RELEASE_4_0_SYNTH)/files.f > $$folder/files.f; \
	for mode in 0 free; do \
	  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_TEST_MODE=$$mode $(EQUIV_SCRIPT) tcon_top $$folder/files.f \
	    $(RELEASE_4_0_SYNTH)/tcon_top.v $(RELEASE_4_0_SYNTH)/stages $$folder/test_mode_$$mode > $$folder/test_mode_$$mode.log 2>&1; \
	  echo "release-4-0-equiv-synth with the BIST enable forced on, test_mode $$mode: $$(grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9])' \
	    $$folder/test_mode_$$mode.log)"; \
	done; \
	grep -q 'Verdict: NOT-EQUIVALENT' $$folder/test_mode_free.log || \
	  { echo "check: FAIL release-4-0-equiv-synth did not find the BIST enable forced on with test_mode free"; exit 1; }; \
	grep -q 'Verdict: EQUIVALENT' $$folder/test_mode_0.log || \
	  { echo "check: FAIL release-4-0-equiv-synth did not pass the BIST enable forced on in function"; exit 1; }
	@echo "check: PASS release-4-0-equiv-synth finds the BIST enable forced on in test mode"
