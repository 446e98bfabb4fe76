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

# ============================================================================
# Testbench lines
# ============================================================================

# Release 3.0 may change the testbench's REVISION constant and no other
# line of release 2.0's testbench
RELEASE_3_0_LINES_BAD := $(RELEASE_3_0_BUILD)/bench_lines_bad

.PHONY: release-3-0-bench-lines release-3-0-bench-lines-bad

release-3-0-bench-lines: release-3-0-source
	tclsh scripts/bench_lines.tcl $(DERIVATIVE_SRC)/tb $(RELEASE_3_0_SRC)/tb

# The testbench with the comment above the constant changed
release-3-0-bench-lines-bad: release-3-0-source
	@rm -rf $(RELEASE_3_0_LINES_BAD) && mkdir -p $(RELEASE_3_0_LINES_BAD) && \
	  cp -r $(RELEASE_3_0_SRC)/tb $(RELEASE_3_0_LINES_BAD)/
	@sed -i 's|^  // Revision of release 1.2$$|  // Revision of release 3.0|' $(RELEASE_3_0_LINES_BAD)/tb/tcon_tb.sv
	@! cmp -s $(RELEASE_3_0_LINES_BAD)/tb/tcon_tb.sv $(RELEASE_3_0_SRC)/tb/tcon_tb.sv || \
	  { echo "check: FAIL bench-lines planted fault did not change the testbench"; exit 1; }
	@if tclsh scripts/bench_lines.tcl $(DERIVATIVE_SRC)/tb $(RELEASE_3_0_LINES_BAD)/tb \
	    > $(RELEASE_3_0_LINES_BAD)/check.log 2>&1; then \
	  cat $(RELEASE_3_0_LINES_BAD)/check.log; echo "check: FAIL bench-lines passed a changed comment line"; exit 1; fi
	@grep -q '^bench_lines: FAIL tcon_tb.sv line 36 ' $(RELEASE_3_0_LINES_BAD)/check.log || \
	  { cat $(RELEASE_3_0_LINES_BAD)/check.log; echo "check: FAIL bench-lines failed, but not on line 36"; exit 1; }
	@echo "check: PASS bench-lines fails on a testbench whose comment line 36 changed"

# ============================================================================
# Synthesis
# ============================================================================

RELEASE_3_0_SYNTH         := $(RELEASE_3_0_BUILD)/synth
RELEASE_3_0_SYNTH_THREADS ?= 4

.PHONY: release-3-0-synth

release-3-0-synth: $(RELEASE_3_0_SYNTH)/tcon_top.v
	@echo "release-3-0-synth: $$(grep -c '^ *sg13g2_slgcp_1 ' $<) clock gates in $<"

$(RELEASE_3_0_SYNTH)/files.f: release-3-0-source
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(RELEASE_3_0_SRC)/design.json")); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE_3_0_SYNTH)/sources.stamp: release-3-0-source
	@mkdir -p $(@D)
	@sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_3_0_SRC)/design.json"))["files"]))') \
	  > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE_3_0_SYNTH)/tcon_top.v: $(RELEASE_3_0_SYNTH)/files.f $(RELEASE_3_0_SYNTH)/sources.stamp $(SYNTH_SCRIPT) \
                                 $(SYNTH_SDC)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -files $< -sdc $(SYNTH_SDC) -out $(RELEASE_3_0_SYNTH) \
	  -threads $(RELEASE_3_0_SYNTH_THREADS) -keep "$(SYNTH_UNITS)" > $(RELEASE_3_0_SYNTH)/synth.log 2>&1 || \
	  { tail -n 40 $(RELEASE_3_0_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E '$(SYNTH_SDC_FAILED)' $(RELEASE_3_0_SYNTH)/synth.log > $(RELEASE_3_0_SYNTH)/sdc_failures.txt || true
	@if [ -s $(RELEASE_3_0_SYNTH)/sdc_failures.txt ]; then \
	  cat $(RELEASE_3_0_SYNTH)/sdc_failures.txt; echo "synth: a constraint failed or names nothing"; rm -f $@; exit 1; fi
	@cat $(RELEASE_3_0_SYNTH)/units.txt

# ============================================================================
# Unit benches
# ============================================================================

# The register file and panel benches on release 3.0's RTL, from release
# 2.0's patched benches with the 3.0 patch on top
RELEASE_3_0_UNIT       := $(RELEASE_3_0_BUILD)/unit
RELEASE_3_0_UNIT_SRC   := $(RELEASE_3_0_UNIT)/src
RELEASE_3_0_UNIT_BAD   := $(RELEASE_3_0_UNIT)/bad
RELEASE_3_0_UNIT_PATCH := eco/unit_benches_3_0.patch

.PHONY: release-3-0-unit-benches release-3-0-unit-bench-source release-3-0-unit-spi-regs release-3-0-unit-panel \
        release-3-0-unit-panel-x-bad

# The unit targets' file list $(1), with RTL from folder $(2) and benches from folder $(3)
release_3_0_unit_files = $(patsubst rtl/%,$(2)/%,$(patsubst tests/unit/%,$(3)/tests/unit/%,$(1)))

# $(1) RTL folder, $(2) log, $(3) bench folder
release_3_0_spi_regs_sim = $(SIM) $(SIM_FLAGS) $(call release_3_0_unit_files,$(SPI_REGS_FILES),$(1),$(3)) > $(2) 2>&1
release_3_0_panel_sim    = $(SIM) $(SIM_FLAGS) --seed $(CORE_SEED) \
                           $(call release_3_0_unit_files,$(CORE_SOURCES),$(1),$(3)) \
                           $(3)/tests/unit/panel_tb.sv --top panel_tb > $(2) 2>&1

release-3-0-unit-benches: release-3-0-unit-spi-regs release-3-0-unit-panel

release-3-0-unit-bench-source: derivative-unit-bench-source
	@rm -rf $(RELEASE_3_0_UNIT_SRC).new && mkdir -p $(RELEASE_3_0_UNIT_SRC).new/tests/unit && \
	cp $(DERIVATIVE_UNIT_SRC)/tests/unit/spi_regs_tb.sv $(DERIVATIVE_UNIT_SRC)/tests/unit/panel_tb.sv \
	  $(RELEASE_3_0_UNIT_SRC).new/tests/unit/ && \
	patch -p1 -d $(RELEASE_3_0_UNIT_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(RELEASE_3_0_UNIT_PATCH) > $(RELEASE_3_0_UNIT_SRC).new/patch.log 2>&1 || \
	  { cat $(RELEASE_3_0_UNIT_SRC).new/patch.log; \
	    echo "release-3-0-unit-bench-source: FAIL $(RELEASE_3_0_UNIT_PATCH) does not apply cleanly"; exit 1; }; \
	if find $(RELEASE_3_0_UNIT_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  cat $(RELEASE_3_0_UNIT_SRC).new/patch.log; \
	  echo "release-3-0-unit-bench-source: FAIL $(RELEASE_3_0_UNIT_PATCH) left rejects"; exit 1; fi; \
	rm -rf $(RELEASE_3_0_UNIT_SRC) && mv $(RELEASE_3_0_UNIT_SRC).new $(RELEASE_3_0_UNIT_SRC); \
	grep -E '^patching file' $(RELEASE_3_0_UNIT_SRC)/patch.log
	@diff -u $(DERIVATIVE_UNIT_SRC)/tests/unit $(RELEASE_3_0_UNIT_SRC)/tests/unit > $(RELEASE_3_0_UNIT)/benches.diff || true

release-3-0-unit-spi-regs: release-3-0-source release-3-0-unit-bench-source
	$(call release_3_0_spi_regs_sim,$(RELEASE_3_0_SRC)/rtl,$(RELEASE_3_0_UNIT)/spi_regs.log,$(RELEASE_3_0_UNIT_SRC)) || \
	  { tail -n 20 $(RELEASE_3_0_UNIT)/spi_regs.log; exit 1; }
	@$(call CONTROL_VERDICT,$(RELEASE_3_0_UNIT)/spi_regs.log) || { tail -n 20 $(RELEASE_3_0_UNIT)/spi_regs.log; exit 1; }
	@grep -E 'transfers checked|BENCH' $(RELEASE_3_0_UNIT)/spi_regs.log

release-3-0-unit-panel: release-3-0-source release-3-0-unit-bench-source
	$(call release_3_0_panel_sim,$(RELEASE_3_0_SRC)/rtl,$(RELEASE_3_0_UNIT)/panel.log,$(RELEASE_3_0_UNIT_SRC)) || \
	  { tail -n 40 $(RELEASE_3_0_UNIT)/panel.log; exit 1; }
	@grep -E '^(full|panel)' $(RELEASE_3_0_UNIT)/panel.log || true
	@$(call derivative_panel_verdict,$(RELEASE_3_0_UNIT)/panel.log) || \
	  { grep 'BENCH' $(RELEASE_3_0_UNIT)/panel.log | head -n 20; echo "panel_tb: no BENCH PASS"; exit 1; }

# HS at X while it is active. Release 2.0's bench, with !=, is run on it
# too, to show what the tighter comparison adds.
release-3-0-unit-panel-x-bad: release-3-0-source release-3-0-unit-bench-source
	@folder=$(RELEASE_3_0_UNIT_BAD)/panel_x; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_3_0_SRC)/rtl $$folder/; \
	sed -i "s/pnl_hs   <= launch_hs ^ hs_invert;/pnl_hs   <= launch_hs ? 1'bx : hs_invert;/" $$folder/rtl/panel.sv; \
	! cmp -s $$folder/rtl/panel.sv $(RELEASE_3_0_SRC)/rtl/panel.sv || \
	  { echo "check: FAIL release-3-0-unit-panel-x-bad fault did not change panel.sv"; exit 1; }; \
	if $(call release_3_0_panel_sim,$$folder/rtl,$$folder/panel.log,$(RELEASE_3_0_UNIT_SRC)) && \
	   $(call derivative_panel_verdict,$$folder/panel.log); then \
	  echo "check: FAIL release-3-0-unit-panel passed with HS at X"; exit 1; fi; \
	grep -q -E '^BENCH ERROR at [0-9]+: sync at .* hs x ' $$folder/panel.log || \
	  { grep 'BENCH' $$folder/panel.log | head -n 20; \
	    echo "check: FAIL release-3-0-unit-panel failed with HS at X, but not on the sync pins"; exit 1; }; \
	echo "release-3-0-unit-panel: HS at X, $$(grep '^BENCH FAIL' $$folder/panel.log), first:"; \
	grep -m 1 '^BENCH ERROR' $$folder/panel.log; \
	$(call release_3_0_panel_sim,$$folder/rtl,$$folder/panel_2_0.log,$(DERIVATIVE_UNIT_SRC)); \
	echo "release 2.0 panel bench with HS at X: $$(grep -v '^\s*$$' $$folder/panel_2_0.log | tail -n 1)"
	@echo "check: PASS release-3-0-unit-panel fails with HS at X"

# ============================================================================
# Gated units against release 2.0
# ============================================================================

# Each unit synthesized alone from release 3.0's RTL against release 2.0's
# RTL of the unit, with the clock gates as enables. $(1) unit, $(2) its
# files below rtl/, $(3) RTL folder of 3.0, $(4) work folder, $(5) clocks
# with their resets.
RELEASE_3_0_EQUIV := $(RELEASE_3_0_BUILD)/equiv

release_3_0_equiv = mkdir -p $(4) && \
  printf '%s\n' $(addprefix $(DERIVATIVE_SRC)/rtl/,$(2)) > $(4)/golden.f && \
  printf '%s\n' $(addprefix $(3)/,$(2) cells/tcon_clock_gate.sv) > $(4)/candidate.f && \
  $(EQUIV_UNIT_SCRIPT) $(1) $(4)/golden.f $(4)/candidate.f $(4) "$(5)"

RELEASE_3_0_FIFO_FILES    := tcon_pkg.sv cells/tcon_sync.sv link_fifo.sv
RELEASE_3_0_FIFO_DOMAINS  := link_clk=link_rst_n clk=rst_n
RELEASE_3_0_CODEC_FILES   := tcon_pkg.sv codec_step.sv codec_lane.sv frame_encoder.sv

.PHONY: release-3-0-equiv release-3-0-equiv-fifo release-3-0-equiv-fifo-bad release-3-0-equiv-encoder

release-3-0-equiv: release-3-0-equiv-fifo

release-3-0-equiv-fifo: release-3-0-source
	$(call release_3_0_equiv,link_fifo,$(RELEASE_3_0_FIFO_FILES),$(RELEASE_3_0_SRC)/rtl,$(RELEASE_3_0_EQUIV)/link_fifo,$(RELEASE_3_0_FIFO_DOMAINS))

# Entry 5's gate never opens
release-3-0-equiv-fifo-bad: release-3-0-source
	@folder=$(RELEASE_3_0_EQUIV)/link_fifo_bad; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_3_0_SRC)/rtl $$folder/; \
	sed -i 's/      .enable      (write),/      .enable      (write \& (i != 5)),/' $$folder/rtl/link_fifo.sv; \
	! cmp -s $$folder/rtl/link_fifo.sv $(RELEASE_3_0_SRC)/rtl/link_fifo.sv || \
	  { echo "check: FAIL release-3-0-equiv-fifo fault did not change link_fifo.sv"; exit 1; }; \
	if $(call release_3_0_equiv,link_fifo,$(RELEASE_3_0_FIFO_FILES),$$folder/rtl,$$folder/work,$(RELEASE_3_0_FIFO_DOMAINS)); \
	then echo "check: FAIL release-3-0-equiv-fifo passed with entry 5's gate shut"; exit 1; fi; \
	grep -q 'Verdict: NOT-EQUIVALENT' $$folder/work/reset.out || \
	  { echo "check: FAIL release-3-0-equiv-fifo gave no answer with entry 5's gate shut"; exit 1; }
	@echo "check: PASS release-3-0-equiv-fifo finds the link FIFO with entry 5's gate shut not equal"

# The encoder with its idle gate, for a proof beside its assertion
release-3-0-equiv-encoder: release-3-0-source
	$(call release_3_0_equiv,frame_encoder,$(RELEASE_3_0_CODEC_FILES),$(RELEASE_3_0_SRC)/rtl,$(RELEASE_3_0_EQUIV)/frame_encoder,clk=rst_n)

# ============================================================================
# Closed-gate assertions
# ============================================================================

# Each unit gate and the frame store's bank gates with an enable or a drain
# one cycle short, in a testbench run that reaches the gate; the assertion
# of the module that holds the gate must fire
.PHONY: release-3-0-gate-faults

release-3-0-gate-faults: release-3-0-source
	@for name in encoder decoder overdrive unpack dimming store_drain store_enable; do \
	  case $$name in \
	    encoder)      file=frame_encoder.sv; module=frame_encoder; run=errors; \
	                  expression='s/localparam int DRAIN = 6;/localparam int DRAIN = 5;/';; \
	    decoder)      file=frame_decoder.sv; module=frame_decoder; run=self_refresh; \
	                  expression='s/assign gate_enable = busy | drain;/assign gate_enable = busy;/';; \
	    overdrive)    file=overdrive.sv; module=overdrive; run=errors; \
	                  expression='s/localparam int DRAIN = 3;/localparam int DRAIN = 2;/';; \
	    unpack)       file=pixel_unpack.sv; module=pixel_unpack; run=errors; \
	                  expression='s/pix_valid | pix_load | dec_valid/dec_valid/';; \
	    dimming)      file=dimming.sv; module=dimming; run=errors; \
	                  expression='s/localparam int DRAIN = 5;/localparam int DRAIN = 4;/';; \
	    store_drain)  file=frame_store.sv; module=tcon_sram_1p; run=reset_core; \
	                  expression="s/reset_drain <= 1'b1;/reset_drain <= 1'b0;/";; \
	    store_enable) file=frame_store.sv; module=tcon_sram_1p; run=self_refresh; \
	                  expression='s/(access_valid & (access_bank == /(capture_valid \& (capture_bank == /';; \
	  esac; \
	  folder=$(RELEASE_3_0_BUILD)/gate_faults/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_3_0_SRC)/rtl $$folder/; \
	  sed -i "$$expression" $$folder/rtl/$$file; \
	  ! cmp -s $$folder/rtl/$$file $(RELEASE_3_0_SRC)/rtl/$$file || \
	    { echo "check: FAIL gate fault $$name did not change $$file"; exit 1; }; \
	  $(MAKE) --no-print-directory bench BENCH_BUILD=$$folder BENCH_RUNS=$$run \
	    BENCH_RTL="$$($(RELEASE_3_0_BENCH_JSON) 'd["files"]' | sed 's|$(RELEASE_3_0_SRC)/rtl/|'$$folder/rtl/'|g')" \
	    BENCH_TB="$$($(RELEASE_3_0_BENCH_JSON) 'd["bench"]["files"]')" > $$folder/make.log 2>&1; \
	  grep -q "^ERROR: .*$$module: a register behind the closed .*gate would change" $$folder/$$run.log || \
	    { tail -n 5 $$folder/$$run.log; echo "check: FAIL gate fault $$name: the $$module assertion did not fire"; exit 1; }; \
	  echo "gate fault $$name ($$run): $$(grep -c "^ERROR: .*$$module: a register behind" $$folder/$$run.log) assertion errors, first:"; \
	  grep -m 1 -A 1 "^ERROR: .*$$module: a register behind" $$folder/$$run.log; \
	done
	@echo "check: PASS every gate's assertion fires with its enable or drain one cycle short"

# ============================================================================
# Clock gate open shares
# ============================================================================

# The gate monitor runs beside the testbench as a second top and counts,
# for each gate, the clock cycles in which it is open inside the window.
# The self-refresh window is lines 0 and 1 of the second store frame, the
# window of release 2.0's power measurement.
GATE_SHARE_TABLE     := doc/gate_open_share.txt
GATE_SHARE_MONITOR   := tests/checks/gate_share_monitor.sv
GATE_SHARE_LINK      ?= 15605216 15729461
GATE_SHARE_REFRESH   ?= 1998590 2122839
RELEASE_3_0_SHARE    := $(RELEASE_3_0_BUILD)/gate_share

# $(1) RTL folder, $(2) output folder, $(3) testbench run, $(4) window
release_3_0_share_run = $(MAKE) --no-print-directory bench BENCH_BUILD=$(2) BENCH_RUNS=$(3) \
  BENCH_TOP="tcon_tb --top gate_share_monitor" \
  BENCH_CLOCK="$(BENCH_CLOCK) +share_from_ns=$(word 1,$(4)) +share_to_ns=$(word 2,$(4))" \
  BENCH_RTL="$$($(RELEASE_3_0_BENCH_JSON) 'd["files"]' | sed 's|$(RELEASE_3_0_SRC)/rtl/|'"$(1)"'/|g')" \
  BENCH_TB="$$($(RELEASE_3_0_BENCH_JSON) 'd["bench"]["files"]') $(GATE_SHARE_MONITOR)"

.PHONY: release-3-0-gate-share release-3-0-gate-share-bad

release-3-0-gate-share: release-3-0-source
	@mkdir -p $(RELEASE_3_0_SHARE)
	@$(call release_3_0_share_run,$(RELEASE_3_0_SRC)/rtl,$(RELEASE_3_0_SHARE),workload,$(GATE_SHARE_LINK))
	@$(call release_3_0_share_run,$(RELEASE_3_0_SRC)/rtl,$(RELEASE_3_0_SHARE),self_refresh,$(GATE_SHARE_REFRESH))
	@status=0; \
	tclsh scripts/gate_open_share.tcl $(RELEASE_3_0_SHARE)/workload.log link $(GATE_SHARE_TABLE) || status=1; \
	tclsh scripts/gate_open_share.tcl $(RELEASE_3_0_SHARE)/self_refresh.log self_refresh $(GATE_SHARE_TABLE) || status=1; \
	exit $$status

# The encoder's gate held open
release-3-0-gate-share-bad: release-3-0-source
	@folder=$(RELEASE_3_0_SHARE)/bad; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RELEASE_3_0_SRC)/rtl $$folder/; \
	sed -i 's/    .enable      (gate_enable),/    .enable      (1'"'"'b1),/' $$folder/rtl/frame_encoder.sv; \
	! cmp -s $$folder/rtl/frame_encoder.sv $(RELEASE_3_0_SRC)/rtl/frame_encoder.sv || \
	  { echo "check: FAIL gate-share fault did not change frame_encoder.sv"; exit 1; }; \
	$(call release_3_0_share_run,$$folder/rtl,$$folder,self_refresh,$(GATE_SHARE_REFRESH)); \
	if tclsh scripts/gate_open_share.tcl $$folder/self_refresh.log self_refresh $(GATE_SHARE_TABLE) > $$folder/check.log; then \
	  cat $$folder/check.log; echo "check: FAIL gate-share passed with the encoder's gate held open"; exit 1; fi; \
	grep -E '^u_frame_encoder.u_clock_gate .*FAIL above' $$folder/check.log || \
	  { cat $$folder/check.log; echo "check: FAIL gate-share failed, but not on the encoder's gate"; exit 1; }; \
	if grep -v '^u_frame_encoder' $$folder/check.log | grep -q 'FAIL above'; then \
	  cat $$folder/check.log; echo "check: FAIL gate-share failed on another gate too"; exit 1; fi
	@echo "check: PASS gate-share fails with the encoder's gate held open"
