# ----------------------------------------------------------------------------
# change.mk   Release 1.2 metal-only change on release 1.1's layout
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

# Fill and the seal ring as for release 1.1
$(CHANGE_DIR)/6_final.gds: $(CHANGE_DIR)/6_final.def flow/gds.py flow/fill.py
	GDS_DEF=$(CHANGE_DIR)/6_final.def GDS_OUT=$@ PDK=ihp-sg13g2 \
	  KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py > $(CHANGE_DIR)/gds.log 2>&1 || { tail -n 20 $(CHANGE_DIR)/gds.log; exit 1; }
	@grep -q '^gds: wrote' $(CHANGE_DIR)/gds.log || { tail -n 20 $(CHANGE_DIR)/gds.log; exit 1; }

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

$(CHANGE_SYNTH)/tcon_top.v: $(CHANGE_SYNTH)/files.f $(SYNTH_SCRIPT) $(SYNTH_SDC)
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
