# ----------------------------------------------------------------------------
# pads.mk   Pad order of the hand-off and its checks
# ----------------------------------------------------------------------------

PADS_BUILD     := $(BUILD)/pads
PAD_ORDER_FILE := $(HANDOFF_DIR)/tcon_top_pads.csv
PAD_ORDER_DOC  := doc/pad_order.rst
PAD_ORDER_BAD  := tests/cases/pad_order

PAD_ORDER = python3 scripts/pad_order.py --lef $(ADDITIONAL_LEFS) --bondpad $(IO_BONDPAD_NAME)

.PHONY: pad-order check-pad-order check-pad-order-bad

# ============================================================================
# Pad order of the final layout
# ============================================================================

pad-order: $(PAD_ORDER_FILE)

# The document's table follows the main build only
ifeq ($(RESULTS_DIR),build/flow)
pad-order: $(PAD_ORDER_DOC)
endif

$(PAD_ORDER_FILE): $(RESULTS_DIR)/6_final.def flow/pads.tcl scripts/pad_order.py
	@mkdir -p $(@D)
	$(PAD_ORDER) --def $< --pads flow/pads.tcl --csv $@

$(PAD_ORDER_DOC): $(RESULTS_DIR)/6_final.def flow/pads.tcl scripts/pad_order.py
	$(PAD_ORDER) --def $< --pads flow/pads.tcl --rst $@

# ============================================================================
# Checks on the placed layout
# ============================================================================

# Pads are placed in the floorplan and never move after it, so the placed
# layout of CI already holds the final pad order.
check-pad-order:
	@$(PAD_ORDER) --def $(RESULTS_DIR)/placed.def --pads flow/pads.tcl --csv $(PADS_BUILD)/placed_pads.csv

# Planted faults and the item under which each must fail. Each is derived
# from the placed layout, and the rule faults also swap the pads in a copy
# of the pad order, so that only the rule can catch them.
PAD_ORDER_FAULTS := swap:order link_north:west panel:panel supply:supply bondpad:bondpad

check-pad-order-bad:
	@mkdir -p $(PADS_BUILD)/bad
	@for entry in $(PAD_ORDER_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry##*:}; \
	  python3 $(PAD_ORDER_BAD)/plant.py $$fault --def $(RESULTS_DIR)/placed.def --pads flow/pads.tcl \
	    --out $(PADS_BUILD)/bad > /dev/null || { echo "check-pad-order-bad: cannot plant $$fault"; exit 1; }; \
	  if $(PAD_ORDER) --def $(PADS_BUILD)/bad/$$fault.def --pads $(PADS_BUILD)/bad/$${fault}_pads.tcl \
	     > $(PADS_BUILD)/bad/$$fault.log 2>&1; then \
	    echo "check-pad-order-bad: $$fault passed the check"; exit 1; fi; \
	  rm -f $(PADS_BUILD)/bad/$$fault.def; \
	  grep -q "^pad_order: FAIL $$item:" $(PADS_BUILD)/bad/$$fault.log || \
	    { cat $(PADS_BUILD)/bad/$$fault.log; echo "check-pad-order-bad: $$fault failed, but not as $$item"; exit 1; }; \
	  echo "check-pad-order-bad: $$fault fails as $$item"; \
	  grep "^pad_order: FAIL $$item:" $(PADS_BUILD)/bad/$$fault.log; \
	done
