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
