# ----------------------------------------------------------------------------
# release_1_2.mk   Release 1.2 metal-only change on release 1.1's layout
# ----------------------------------------------------------------------------

# Release 1.1's final layout is $(RESULTS_DIR), which make builds from the
# frozen RTL and scripts. The change writes its own layout folder.
CHANGE_DIR    ?= $(BUILD)/flow_1_2
CHANGE_BASE   ?= $(RESULTS_DIR)
CHANGE_CONFIG := signoff/tcon_top_1_2.toml

.PHONY: change change-gds

change:     $(CHANGE_DIR)/6_final.odb
change-gds: $(CHANGE_DIR)/6_final.gds

# Redone when release 1.1's final database or the change script changes
$(CHANGE_DIR)/change.stamp: stage_inputs_changed $(CHANGE_BASE)/6_final.odb
	@mkdir -p $(@D)
	@{ sha256sum flow/polarity_change.tcl flow/corners.tcl $(CHANGE_BASE)/6_final.odb | sed 's|  $(CHANGE_BASE)/|  base/|' && \
	   printf '%s\n' $(foreach name,$(ROUTE_SETTINGS),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANGE_DIR)/6_final.odb $(CHANGE_DIR)/6_final.def &: $(CHANGE_DIR)/change.stamp
	CHANGE_BASE=$(CHANGE_BASE)/6_final.odb RESULTS_DIR=$(CHANGE_DIR) \
	  $(PNR_BATCH) -threads $(ROUTE_THREADS) -log $(CHANGE_DIR)/polarity_change.log flow/polarity_change.tcl > /dev/null || \
	  { tail -n 20 $(CHANGE_DIR)/polarity_change.log; rm -f $(CHANGE_DIR)/6_final.odb; exit 1; }
	@grep '^polarity_change:' $(CHANGE_DIR)/polarity_change.log
	@grep -q '^polarity_change: wrote .*, 0 instances changed, 0 antenna violations' $(CHANGE_DIR)/polarity_change.log || \
	  { rm -f $(CHANGE_DIR)/6_final.odb; exit 1; }

# Merged as release 1.1 is, then given release 1.1's fill on every layer,
# less the metal fill squares that the new wires need room for, so that
# no base layer changes
$(CHANGE_DIR)/merged.gds: $(CHANGE_DIR)/6_final.def flow/gds.py flow/fill.py
	GDS_DEF=$(CHANGE_DIR)/6_final.def GDS_OUT=$@ PDK=ihp-sg13g2 \
	  KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py > $(CHANGE_DIR)/gds.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/gds.log; exit 1; }
	@grep -q '^gds: wrote' $(CHANGE_DIR)/gds.log || { tail -n 20 $(CHANGE_DIR)/gds.log; exit 1; }

$(CHANGE_DIR)/6_final.gds: $(CHANGE_DIR)/merged.gds $(CHANGE_BASE)/6_final.gds flow/change_gds.py
	klayout -n sg13g2 -zz -r flow/change_gds.py -rd merged=$(CHANGE_DIR)/merged.gds \
	  -rd base=$(CHANGE_BASE)/6_final.gds -rd out=$@ > $(CHANGE_DIR)/change_gds.log 2>&1 || \
	  { tail -n 20 $(CHANGE_DIR)/change_gds.log; rm -f $@; exit 1; }
	@grep '^change_gds:' $(CHANGE_DIR)/change_gds.log
	@grep -q '^change_gds: wrote' $(CHANGE_DIR)/change_gds.log || { rm -f $@; exit 1; }

# ============================================================================
# Mask layers changed
# ============================================================================

# Every layer of the two GDS files compared, cell by cell. Only the signal
# metals below TopMetal1 and their vias may differ.
CHANGE_MASKS         := $(CHANGE_DIR)/mask_layers.csv
CHANGE_ALLOWED_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
KIT_LAYERS           := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: change-masks change-masks-bad
change-masks: $(CHANGE_MASKS)

$(CHANGE_MASKS): $(CHANGE_DIR)/6_final.gds $(CHANGE_BASE)/6_final.gds scripts/mask_diff.py
	klayout -zz -r scripts/mask_diff.py -rd before=$(CHANGE_BASE)/6_final.gds -rd after=$(CHANGE_DIR)/6_final.gds \
	  -rd layers=$(KIT_LAYERS) -rd out=$@.part -rd allowed="$(CHANGE_ALLOWED_MASKS)" > $(CHANGE_DIR)/mask_diff.log 2>&1; \
	  status=$$?; grep '^mask_diff:' $(CHANGE_DIR)/mask_diff.log || tail -n 20 $(CHANGE_DIR)/mask_diff.log; \
	  [ $$status -eq 0 ] && grep -q '^mask_diff: PASS' $(CHANGE_DIR)/mask_diff.log && mv $@.part $@

# The merged GDS with a fill of its own moves Activ fill squares, so the
# comparison must fail on it
change-masks-bad: $(CHANGE_DIR)/merged.gds $(CHANGE_BASE)/6_final.gds scripts/mask_diff.py
	@if klayout -zz -r scripts/mask_diff.py -rd before=$(CHANGE_BASE)/6_final.gds -rd after=$(CHANGE_DIR)/merged.gds \
	    -rd layers=$(KIT_LAYERS) -rd out=$(CHANGE_DIR)/mask_layers_bad.csv -rd allowed="$(CHANGE_ALLOWED_MASKS)" \
	    > $(CHANGE_DIR)/mask_diff_bad.log 2>&1; then \
	  echo "check: FAIL mask-diff passed a GDS with its own Activ fill"; exit 1; fi
	@grep -q '^mask_diff: FAIL masks outside the change.s layers differ: .*Activ' $(CHANGE_DIR)/mask_diff_bad.log || \
	  { tail -n 5 $(CHANGE_DIR)/mask_diff_bad.log; echo "check: FAIL mask-diff failed, but not on Activ"; exit 1; }
	@echo "check: PASS mask-diff fails on the merged GDS, whose own fill moves Activ squares"

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The patched RTL of build/eco/src, synthesized as release 1.1's RTL is, so
# that sign-off's equivalence compares the changed layout with it
CHANGE_SYNTH := $(BUILD)/eco/synth

.PHONY: change-synth change-equiv

change-synth: $(CHANGE_SYNTH)/tcon_top.v

$(CHANGE_SYNTH)/files.f: eco-source
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(BUILD)/eco/src/design.json")); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patched copy's content hash, so that a change of the patch that keeps
# the file list still synthesizes again
$(CHANGE_SYNTH)/sources.stamp: eco-source
	@mkdir -p $(@D)
	@cp $(ECO_SRC)/.sources $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANGE_SYNTH)/tcon_top.v: $(CHANGE_SYNTH)/files.f $(CHANGE_SYNTH)/sources.stamp $(SYNTH_SCRIPT) $(SYNTH_SDC)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -files $< -sdc $(SYNTH_SDC) -out $(CHANGE_SYNTH) \
	  -threads $(SYNTH_THREADS) -keep "$(SYNTH_UNITS)" > $(CHANGE_SYNTH)/synth.log 2>&1 || \
	  { tail -n 40 $(CHANGE_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E '$(SYNTH_SDC_FAILED)' $(CHANGE_SYNTH)/synth.log > $(CHANGE_SYNTH)/sdc_failures.txt || true
	@if [ -s $(CHANGE_SYNTH)/sdc_failures.txt ]; then \
	  cat $(CHANGE_SYNTH)/sdc_failures.txt; echo "synth: a constraint failed or names nothing"; rm -f $@; exit 1; fi

# ============================================================================
# Equivalence of the changed layout with the patched RTL
# ============================================================================

# Every compare point must be proved, as for release 1.1
change-equiv: $(CHANGE_SYNTH)/tcon_top.v $(CHANGE_DIR)/6_final.odb
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(CHANGE_SYNTH)/files.f $(CHANGE_DIR)/6_final.odb \
	  $(CHANGE_SYNTH)/stages $(BUILD)/equiv_1_2 && echo "change-equiv: PASS $(CHANGE_DIR)/6_final.odb" || \
	  { echo "change-equiv: FAIL $(CHANGE_DIR)/6_final.odb"; exit 1; }

# ============================================================================
# Timing of the new paths
# ============================================================================

# Every mode at each corner in a session of its own, with the parasitics
# that the change's sign-off extracted, and the slack of each new path
CHANGE_SIGNOFF_OUT ?= $(BUILD)/signoff_1_2
CHANGE_TIMING      := $(BUILD)/flow_timing_1_2

.PHONY: change-timing
change-timing: $(CHANGE_DIR)/6_final.odb
	@[ -d $(CHANGE_SIGNOFF_OUT)/parasitics ] || \
	  { echo "change_paths: FAIL no parasitics in $(CHANGE_SIGNOFF_OUT); run the change's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory flow-timing FLOW_TIMING_DATABASE=$(CHANGE_DIR)/6_final.odb \
	  FLOW_TIMING_SPEF_DIR=$(CHANGE_SIGNOFF_OUT)/parasitics FLOW_TIMING_BUILD=$(CHANGE_TIMING) \
	  FLOW_TIMING_EXTRA=scripts/change_paths.tcl
	@grep -h '^change_paths:' $(CHANGE_TIMING)/*_*.log > $(CHANGE_TIMING)/paths.txt
	@[ $$(grep -c ' paths reported from ' $(CHANGE_TIMING)/paths.txt) -eq 9 ] || \
	  { echo "change_paths: FAIL a mode or corner reported no new paths"; exit 1; }
	@cat $(CHANGE_TIMING)/paths.txt

# ============================================================================
# The project's own checks on the changed layout
# ============================================================================

# The checks of make checks that judge a layout, run on the changed one with
# the patched RTL and bench and release 1.2's REVISION value. The reset
# simulation takes the changed layout's netlist, which the scan check
# writes, so that the polarity registers' reset is simulated too.
CHANGE_CHECKS_BUILD := $(BUILD)/checks_1_2
CHANGE_HANDOFF      := $(BUILD)/handoff_1_2
CHANGE_CHECKS       := check-revision check-revision-bad check-spares check-spares-bad check-scan-shift \
                       check-scan-shift-bad check-reset-sim check-reset-sim-bad check-clock-tree

# Variables that point the other targets at the change, and keep make from
# rebuilding the changed layout's files through release 1.1's stage rules
CHANGE_PATCHED_RTL   = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
CHANGE_PATCHED_BENCH = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')
CHANGE_VARIABLES = RESULTS_DIR=$(CHANGE_DIR) CHECKS_BUILD=$(CHANGE_CHECKS_BUILD) HANDOFF_DIR=$(CHANGE_HANDOFF) \
                   RAIL_BUILD=$(BUILD)/power_handoff_1_2 SIGNOFF_RESULTS=$(CHANGE_SIGNOFF_OUT) \
                   POWER_CONFIG=$(CHANGE_CONFIG) REVISION_RELEASE=1.2 \
                   RESET_NETLIST=$(CHANGE_CHECKS_BUILD)/scan/tcon_top.v \
                   CHECK_RTL="$(CHANGE_PATCHED_RTL)" BENCH_FILES="$(CHANGE_PATCHED_BENCH)" \
                   -o $(CHANGE_DIR)/6_final.odb -o $(CHANGE_DIR)/6_final.def -o $(CHANGE_DIR)/6_final.gds

.PHONY: change-checks change-signoff change-handoff change-scan-description

change-checks: eco-source $(CHANGE_DIR)/6_final.odb
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(CHANGE_CHECKS)" $(CHANGE_VARIABLES)

# ============================================================================
# Sign-off of the change
# ============================================================================

# Release 1.2's own configuration on the changed layout, with the
# equivalence of its final netlist and the project's own checks beside it,
# then the timing of each new path from the parasitics that sign-off
# extracted, and the mask layers changed. Every step runs, and the target
# fails if any one does.
change-signoff: eco-source $(CHANGE_SYNTH)/tcon_top.v $(CHANGE_DIR)/6_final.gds
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory change-equiv > $(BUILD)/logs/change_equiv.log 2>&1 & equiv=$$!; \
	$(MAKE) --no-print-directory change-checks > $(BUILD)/logs/change_checks.log 2>&1 & checks=$$!; \
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) -D base=$(CHANGE_BASE) -D change=$(CHANGE_DIR) \
	  --out $(CHANGE_SIGNOFF_OUT) > $(BUILD)/logs/change_signoff.log 2>&1 || status=1; \
	wait $$equiv || status=1; wait $$checks || status=1; \
	$(MAKE) --no-print-directory change-timing change-masks change-masks-bad > $(BUILD)/logs/change_timing.log 2>&1 || status=1; \
	echo "change-signoff: release 1.2 on $(CHANGE_DIR), from $(CHANGE_BASE)"; \
	sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(BUILD)/logs/change_signoff.log; \
	grep -E '^change-equiv:' $(BUILD)/logs/change_equiv.log; \
	cat $(CHANGE_CHECKS_BUILD)/summary.txt; \
	grep -E '^(change_paths: FAIL|mask_diff: (masks|PASS|FAIL)|flow_timing: FAIL|check: )' $(BUILD)/logs/change_timing.log; \
	exit $$status

# ============================================================================
# Hand-off of release 1.2
# ============================================================================

# Release 1.1's views from the changed layout, with its drop per rail, the
# change list and the mask layers that differ from release 1.1
change-handoff: eco-source $(CHANGE_DIR)/6_final.gds $(CHANGE_MASKS)
	$(MAKE) --no-print-directory handoff rail-drop $(CHANGE_VARIABLES)
	cp $(CHANGE_DIR)/change_list.csv $(CHANGE_HANDOFF)/tcon_top_change_list.csv
	cp $(CHANGE_MASKS) $(CHANGE_HANDOFF)/tcon_top_mask_layers.csv
	@{ echo "# Static drop per rail of release 1.2, from make rail-drop on $(CHANGE_DIR)"; \
	   cat $(BUILD)/power_handoff_1_2/drop/bist.drop.txt $(BUILD)/power_handoff_1_2/drop/workload.drop.txt; } \
	  > $(CHANGE_HANDOFF)/tcon_top_drop.txt
	$(MAKE) --no-print-directory change-scan-description
	@ls -l $(CHANGE_HANDOFF)

# The scan chains must be those of release 1.1, element for element
RELEASE_1_1_SCAN ?= $(HANDOFF_DIR)/tcon_top_scan_chains.txt
change-scan-description:
	@[ -f $(RELEASE_1_1_SCAN) ] || { echo "change-scan-description: FAIL no $(RELEASE_1_1_SCAN)"; exit 1; }
	@if diff <(grep -v '^#' $(RELEASE_1_1_SCAN)) <(grep -v '^#' $(CHANGE_HANDOFF)/tcon_top_scan_chains.txt) \
	     > $(CHANGE_HANDOFF)/scan_chains.diff; then \
	  echo "change-scan-description: PASS the chains equal release 1.1's ($$(grep -c '^element' $(RELEASE_1_1_SCAN)) elements)"; \
	else echo "change-scan-description: FAIL the chains differ from release 1.1's"; head $(CHANGE_HANDOFF)/scan_chains.diff; exit 1; fi

# Release bars on the changed layout, with nothing open
.PHONY: change-release
change-release: eco-source $(CHANGE_SYNTH)/tcon_top.v $(CHANGE_DIR)/6_final.gds
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) --release -D base=$(CHANGE_BASE) -D change=$(CHANGE_DIR) \
	  --out $(BUILD)/signoff_release_1_2
