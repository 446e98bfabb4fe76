# ----------------------------------------------------------------------------
# release_2_0.mk   Release 2.0 compact derivative on new base masks
# ----------------------------------------------------------------------------

DERIVATIVE_BUILD  := $(BUILD)/derivative
DERIVATIVE_SRC    := $(DERIVATIVE_BUILD)/src
DERIVATIVE_PATCH  := eco/revision_2_0.patch
DERIVATIVE_SYNTH  := $(DERIVATIVE_BUILD)/synth
DERIVATIVE_CONFIG := signoff/tcon_top_2_0.toml

.PHONY: derivative-source derivative-synth derivative-bench-lines derivative-bench-lines-bad

# ============================================================================
# Sources
# ============================================================================

# Release 1.2's patched copy with the revision patch on top. The copy is
# made again only when either patch or the sources change in content.
derivative-source: eco-source
	@hash=$$(cat $(ECO_SRC)/.sources $(DERIVATIVE_PATCH) | sha256sum | cut -c 1-64); \
	if [ -f $(DERIVATIVE_SRC)/.sources ] && [ "$$(cat $(DERIVATIVE_SRC)/.sources)" = "$$hash" ]; then \
	  echo "derivative-source: $(DERIVATIVE_SRC) is up to date"; exit 0; fi; \
	rm -rf $(DERIVATIVE_SRC).new && mkdir -p $(DERIVATIVE_SRC).new && \
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_DIRS) $(ECO_FILES)) $(DERIVATIVE_SRC).new/ && \
	patch -p1 -d $(DERIVATIVE_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(DERIVATIVE_PATCH) > $(DERIVATIVE_SRC).new/patch.log 2>&1 || \
	  { cat $(DERIVATIVE_SRC).new/patch.log; echo "derivative-source: FAIL $(DERIVATIVE_PATCH) does not apply cleanly"; exit 1; }; \
	if find $(DERIVATIVE_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  cat $(DERIVATIVE_SRC).new/patch.log; echo "derivative-source: FAIL $(DERIVATIVE_PATCH) left rejects"; exit 1; fi; \
	sed -i 's|"$(ECO_SRC)/|"$(DERIVATIVE_SRC)/|g' $(DERIVATIVE_SRC).new/design.json; \
	if grep -q '$(ECO_SRC)/' $(DERIVATIVE_SRC).new/design.json; then \
	  echo "derivative-source: FAIL design.json still names $(ECO_SRC)"; exit 1; fi; \
	echo "$$hash" > $(DERIVATIVE_SRC).new/.sources; \
	rm -rf $(DERIVATIVE_SRC) && mv $(DERIVATIVE_SRC).new $(DERIVATIVE_SRC); \
	grep -E '^patching file' $(DERIVATIVE_SRC)/patch.log; \
	echo "derivative-source: $(DERIVATIVE_PATCH) applied in $(DERIVATIVE_SRC)"

# ============================================================================
# Testbench lines
# ============================================================================

# The derivative may change the testbench's REVISION constant and no other
# line of release 1.2's testbench
BENCH_LINES_BAD := $(DERIVATIVE_BUILD)/bench_lines_bad

derivative-bench-lines: derivative-source
	tclsh scripts/bench_lines.tcl $(ECO_SRC)/tb $(DERIVATIVE_SRC)/tb

# The derivative's testbench with the comment above the constant changed
derivative-bench-lines-bad: derivative-source
	@rm -rf $(BENCH_LINES_BAD) && mkdir -p $(BENCH_LINES_BAD) && cp -r $(DERIVATIVE_SRC)/tb $(BENCH_LINES_BAD)/
	@sed -i 's|^  // Revision of release 1.2$$|  // Revision of release 2.0|' $(BENCH_LINES_BAD)/tb/tcon_tb.sv
	@! cmp -s $(BENCH_LINES_BAD)/tb/tcon_tb.sv $(DERIVATIVE_SRC)/tb/tcon_tb.sv || \
	  { echo "check: FAIL bench-lines planted fault did not change the testbench"; exit 1; }
	@if tclsh scripts/bench_lines.tcl $(ECO_SRC)/tb $(BENCH_LINES_BAD)/tb > $(BENCH_LINES_BAD)/check.log 2>&1; then \
	  cat $(BENCH_LINES_BAD)/check.log; echo "check: FAIL bench-lines passed a changed comment line"; exit 1; fi
	@grep -q '^bench_lines: FAIL tcon_tb.sv line 36 ' $(BENCH_LINES_BAD)/check.log || \
	  { cat $(BENCH_LINES_BAD)/check.log; echo "check: FAIL bench-lines failed, but not on line 36"; exit 1; }
	@echo "check: PASS bench-lines fails on a testbench whose comment line 36 changed"

# ============================================================================
# Synthesis
# ============================================================================

derivative-synth: $(DERIVATIVE_SYNTH)/tcon_top.v

$(DERIVATIVE_SYNTH)/files.f: derivative-source
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(DERIVATIVE_SRC)/design.json")); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The content of the copy's RTL, so that a copy made again with the same
# content keeps the netlist
$(DERIVATIVE_SYNTH)/sources.stamp: derivative-source
	@mkdir -p $(@D)
	@sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_SRC)/design.json"))["files"]))') \
	  > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(DERIVATIVE_SYNTH)/tcon_top.v: $(DERIVATIVE_SYNTH)/files.f $(DERIVATIVE_SYNTH)/sources.stamp $(SYNTH_SCRIPT) $(SYNTH_SDC)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -files $< -sdc $(SYNTH_SDC) -out $(DERIVATIVE_SYNTH) \
	  -threads $(SYNTH_THREADS) -keep "$(SYNTH_UNITS)" > $(DERIVATIVE_SYNTH)/synth.log 2>&1 || \
	  { tail -n 40 $(DERIVATIVE_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E '$(SYNTH_SDC_FAILED)' $(DERIVATIVE_SYNTH)/synth.log > $(DERIVATIVE_SYNTH)/sdc_failures.txt || true
	@if [ -s $(DERIVATIVE_SYNTH)/sdc_failures.txt ]; then \
	  cat $(DERIVATIVE_SYNTH)/sdc_failures.txt; echo "synth: a constraint failed or names nothing"; rm -f $@; exit 1; fi
	@cat $(DERIVATIVE_SYNTH)/units.txt

# ============================================================================
# Floorplan trials
# ============================================================================

# A trial layout is taken through the clock trees by the flow's stages and
# routed globally here in each mode, one session a mode, with no detailed
# route
.PHONY: floorplan-trial
floorplan-trial: $(RESULTS_DIR)/cts.odb
	@mkdir -p $(RESULTS_DIR)/trial
	@status=0; for mode in func shift bist; do \
	  TRIAL_MODE=$$mode TRIAL_OUT=$(RESULTS_DIR)/trial $(PNR_BATCH) -threads 4 -log $(RESULTS_DIR)/trial/$$mode.log \
	    scripts/floorplan_trial.tcl > /dev/null & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E 'GRT-9038\] Overflow|GRT-0018|GRT-9011' $(RESULTS_DIR)/trial/func.log | tail -n 3; \
	grep -h '^trial:' $(RESULTS_DIR)/trial/func.log $(RESULTS_DIR)/trial/shift.log $(RESULTS_DIR)/trial/bist.log \
	  | tee $(RESULTS_DIR)/trial/figures.txt; \
	[ $$status -eq 0 ] && [ $$(grep -c '^trial:' $(RESULTS_DIR)/trial/figures.txt) -eq 18 ] || \
	  { echo "floorplan-trial: FAIL a mode's session failed or printed too few figures"; exit 1; }

# ============================================================================
# Unit benches
# ============================================================================

# The register file and panel benches on the derivative's RTL. Release 1.1
# keeps tests/unit as it is, so the benches are patched in a copy.
DERIVATIVE_UNIT       := $(DERIVATIVE_BUILD)/unit
DERIVATIVE_UNIT_SRC   := $(DERIVATIVE_UNIT)/src
DERIVATIVE_UNIT_BAD   := $(DERIVATIVE_UNIT)/bad
DERIVATIVE_UNIT_PATCH := eco/unit_benches_2_0.patch

.PHONY: derivative-unit-benches derivative-unit-bench-source derivative-unit-spi-regs derivative-unit-panel \
        derivative-unit-spi-regs-bad derivative-unit-panel-bad

# The unit targets' file list $(1), with RTL from folder $(2) and the patched benches
derivative_unit_files = $(patsubst rtl/%,$(2)/%,$(patsubst tests/unit/%,$(DERIVATIVE_UNIT_SRC)/tests/unit/%,$(1)))

# $(1) RTL folder, $(2) log
derivative_spi_regs_sim = $(SIM) $(SIM_FLAGS) $(call derivative_unit_files,$(SPI_REGS_FILES),$(1)) > $(2) 2>&1
derivative_panel_sim    = $(SIM) $(SIM_FLAGS) --seed $(CORE_SEED) $(call derivative_unit_files,$(CORE_SOURCES),$(1)) \
                          $(DERIVATIVE_UNIT_SRC)/tests/unit/panel_tb.sv --top panel_tb > $(2) 2>&1

# The panel bench leaves the exit status at 0 when it fails, so its last
# line is the verdict
derivative_panel_verdict = test "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS"

derivative-unit-benches: derivative-unit-spi-regs derivative-unit-panel

derivative-unit-bench-source:
	@rm -rf $(DERIVATIVE_UNIT_SRC).new && mkdir -p $(DERIVATIVE_UNIT_SRC).new/tests/unit && \
	cp tests/unit/spi_regs_tb.sv tests/unit/panel_tb.sv $(DERIVATIVE_UNIT_SRC).new/tests/unit/ && \
	patch -p1 -d $(DERIVATIVE_UNIT_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(DERIVATIVE_UNIT_PATCH) > $(DERIVATIVE_UNIT_SRC).new/patch.log 2>&1 || \
	  { cat $(DERIVATIVE_UNIT_SRC).new/patch.log; \
	    echo "derivative-unit-bench-source: FAIL $(DERIVATIVE_UNIT_PATCH) does not apply cleanly"; exit 1; }; \
	if find $(DERIVATIVE_UNIT_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  cat $(DERIVATIVE_UNIT_SRC).new/patch.log; \
	  echo "derivative-unit-bench-source: FAIL $(DERIVATIVE_UNIT_PATCH) left rejects"; exit 1; fi; \
	rm -rf $(DERIVATIVE_UNIT_SRC) && mv $(DERIVATIVE_UNIT_SRC).new $(DERIVATIVE_UNIT_SRC); \
	grep -E '^patching file' $(DERIVATIVE_UNIT_SRC)/patch.log

derivative-unit-spi-regs: derivative-source derivative-unit-bench-source
	$(call derivative_spi_regs_sim,$(DERIVATIVE_SRC)/rtl,$(DERIVATIVE_UNIT)/spi_regs.log) || \
	  { tail -n 20 $(DERIVATIVE_UNIT)/spi_regs.log; exit 1; }
	@$(call CONTROL_VERDICT,$(DERIVATIVE_UNIT)/spi_regs.log) || { tail -n 20 $(DERIVATIVE_UNIT)/spi_regs.log; exit 1; }
	@grep -E 'transfers checked|BENCH' $(DERIVATIVE_UNIT)/spi_regs.log

derivative-unit-panel: derivative-source derivative-unit-bench-source
	$(call derivative_panel_sim,$(DERIVATIVE_SRC)/rtl,$(DERIVATIVE_UNIT)/panel.log) || \
	  { tail -n 40 $(DERIVATIVE_UNIT)/panel.log; exit 1; }
	@grep -E '^(full|panel)' $(DERIVATIVE_UNIT)/panel.log || true
	@$(call derivative_panel_verdict,$(DERIVATIVE_UNIT)/panel.log) || \
	  { grep 'BENCH' $(DERIVATIVE_UNIT)/panel.log | head -n 20; echo "panel_tb: no BENCH PASS"; exit 1; }

# The register file with CONTROL[4:2] left out of its read value, then with
# metal revision 1
derivative-unit-spi-regs-bad: derivative-source derivative-unit-bench-source
	@for fault in control revision; do \
	  folder=$(DERIVATIVE_UNIT_BAD)/spi_regs_$$fault; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(DERIVATIVE_SRC)/rtl $$folder/; \
	  case $$fault in \
	    control)  sed -i "s/{11'd0, de_invert, vs_invert, hs_invert, /{14'd0, /" $$folder/rtl/reg_file.sv; \
	              expected=': read [0-9a-f]* at 0001, expected ';; \
	    revision) sed -i "/METAL_REVISION *=/s/4'd0;/4'd1;/" $$folder/rtl/reg_file.sv; \
	              expected=': read 0021 at 000d, expected 0020';; \
	  esac; \
	  ! cmp -s $$folder/rtl/reg_file.sv $(DERIVATIVE_SRC)/rtl/reg_file.sv || \
	    { echo "check: FAIL derivative-unit-spi-regs fault $$fault did not change reg_file.sv"; exit 1; }; \
	  if $(call derivative_spi_regs_sim,$$folder/rtl,$$folder/spi_regs.log) && \
	     $(call CONTROL_VERDICT,$$folder/spi_regs.log); then \
	    echo "check: FAIL derivative-unit-spi-regs passed with fault $$fault"; exit 1; fi; \
	  grep -q -E "$$expected" $$folder/spi_regs.log || \
	    { tail -n 20 $$folder/spi_regs.log; \
	      echo "check: FAIL derivative-unit-spi-regs failed with fault $$fault, but not as expected"; exit 1; }; \
	  echo "derivative-unit-spi-regs: fault $$fault, $$(grep -c '^ERROR' $$folder/spi_regs.log) errors, first:"; \
	  grep -m 1 '^ERROR' $$folder/spi_regs.log; \
	done
	@echo "check: PASS derivative-unit-spi-regs fails without CONTROL[4:2] read back and on REVISION 0x0021"

# The panel with the polarity bit of one pin left out, for each pin
derivative-unit-panel-bad: derivative-source derivative-unit-bench-source
	@for pin in hs vs de; do \
	  folder=$(DERIVATIVE_UNIT_BAD)/panel_$$pin; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(DERIVATIVE_SRC)/rtl $$folder/; \
	  sed -i "s/launch_$$pin ^ $${pin}_invert;/launch_$$pin;/" $$folder/rtl/panel.sv; \
	  case $$pin in hs) polarity='..1';; vs) polarity='.1.';; de) polarity='1..';; esac; \
	  ! cmp -s $$folder/rtl/panel.sv $(DERIVATIVE_SRC)/rtl/panel.sv || \
	    { echo "check: FAIL derivative-unit-panel fault $$pin did not change panel.sv"; exit 1; }; \
	  if $(call derivative_panel_sim,$$folder/rtl,$$folder/panel.log) && \
	     $(call derivative_panel_verdict,$$folder/panel.log); then \
	    echo "check: FAIL derivative-unit-panel passed without the $$pin polarity"; exit 1; fi; \
	  grep -q -E "^BENCH ERROR at [0-9]+: sync at .*, polarity $$polarity$$" $$folder/panel.log || \
	    { grep 'BENCH' $$folder/panel.log | head -n 20; \
	      echo "check: FAIL derivative-unit-panel failed without the $$pin polarity, but not on its pin"; exit 1; }; \
	  echo "derivative-unit-panel: no $$pin polarity, $$(grep '^BENCH FAIL' $$folder/panel.log), first:"; \
	  grep -m 1 '^BENCH ERROR' $$folder/panel.log; \
	done
	@echo "check: PASS derivative-unit-panel fails without the polarity of each of hs, vs and de"
