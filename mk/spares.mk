# ----------------------------------------------------------------------------
# spares.mk   Spare cell fabric: placement inputs, check and hand-off
# ----------------------------------------------------------------------------

# The spare step reads the link group's selection from the trunk script
PLACE_INPUTS   += flow/spares.tcl flow/clock_trunk.tcl
PLACE_SETTINGS += SPARE_GROUPS SPARE_REACH SPARE_REACH_FINAL SPARE_GROUP_CELLS SPARE_INPUT_TIES SPARE_GATHER

# ----------------------------------------------------------------------------
# Spare-cell check and file
# ----------------------------------------------------------------------------

SPARES_BUILD  := $(CHECKS_BUILD)/spares
SPARE_CASES   := tests/cases/spares
SPARE_THREADS ?= 4

# Farthest a spare cell may lie from its group's centre (um, Manhattan)
# Placement holds the logic within 500 um of a group's centre and the final
# layout within 600 um, so a group cell inside the 100 um between them still
# serves that logic. Groups are laid out in lines of 20 um around their
# centres, and legalization spread release 1.1's to 87 um at most.
SPARE_SPREAD  := 100

# $(1) run name, $(2) database, $(3) planted fault
define spare_check
	@mkdir -p $(SPARES_BUILD)
	@echo "scripts/spare_cells.tcl on $(2)$(if $(3), with $(3))"
	@SPARE_DATABASE="$(2)" SPARE_FAULT="$(3)" SPARE_FILE=$(SPARES_BUILD)/$(1).csv \
	  SPARE_SUMMARY=$(SPARES_BUILD)/$(1)_summary.txt SPARE_SPREAD=$(SPARE_SPREAD) \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -threads $(SPARE_THREADS) -log $(SPARES_BUILD)/$(1).log scripts/spare_cells.tcl > /dev/null; \
	status=$$?; grep -E '^(spare_check|planted):' $(SPARES_BUILD)/$(1).log || tail -n 5 $(SPARES_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^spare_check: PASS (' $(SPARES_BUILD)/$(1).log
endef

.PHONY: check-spares check-spares-bad spare-bad-run
CHECK_TARGETS += check-spares check-spares-bad

check-spares:
	$(call spare_check,check,$(CHECK_DATABASE),)
	@echo "check: PASS spares on $(CHECK_DATABASE)"

# Each planted fault must fail the check under its own item
SPARE_FAULTS := remove_group:distance reconnect_input:inputs move_cell:spread

check-spares-bad:
	@for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry##*:}; \
	  if $(MAKE) --no-print-directory spare-bad-run SPARE_RUN=$$fault > /dev/null 2>&1; then \
	    echo "check: FAIL spares passed the planted $$fault"; exit 1; fi; \
	  grep -q "^spare_check: FAIL $$item:" $(SPARES_BUILD)/$$fault.log || \
	    { echo "check: FAIL spares failed on the planted $$fault, but not under $$item"; exit 1; }; \
	  grep '^planted:' $(SPARES_BUILD)/$$fault.log; \
	done
	@grep -q '^spare_check: FAIL spread: group 00 ' $(SPARES_BUILD)/move_cell.log || \
	  { echo "check: FAIL spares failed on the moved cell, but not on group 00's spread"; exit 1; }
	@echo "check: PASS spares fails on the removed group (distance), the reconnected input (inputs) and the moved cell (spread)"

spare-bad-run:
	$(call spare_check,$(SPARE_RUN),$(CHECK_DATABASE),$(SPARE_CASES)/$(SPARE_RUN).tcl)

# The hand-off's spare-cell file, from a passing check of the final layout
handoff: $(HANDOFF_DIR)/tcon_top_spares.csv

$(HANDOFF_DIR)/tcon_top_spares.csv: $(RESULTS_DIR)/6_final.odb scripts/spare_cells.tcl
	$(call spare_check,handoff,$(RESULTS_DIR)/6_final.odb,)
	@mkdir -p $(@D)
	cp $(SPARES_BUILD)/handoff.csv $@

# ----------------------------------------------------------------------------
# Rehearsal of a metal-only change
# ----------------------------------------------------------------------------

# flow/metal_trial.tcl changes the final layout in metal alone, and sign-off
# holds the result to it with the base layers frozen
METAL_TRIAL_DIR := $(BUILD)/flow_metal_trial

.PHONY: metal-trial
metal-trial: $(METAL_TRIAL_DIR)/6_final.gds
	signoff run signoff/tcon_top_metal_trial.toml --only frozen,routing,antenna -j 4 \
	  -D layout=$(METAL_TRIAL_DIR) -D base=$(RESULTS_DIR) --out $(BUILD)/signoff_metal_trial

$(METAL_TRIAL_DIR)/6_final.odb $(METAL_TRIAL_DIR)/6_final.def &: $(RESULTS_DIR)/6_final.odb flow/metal_trial.tcl
	@mkdir -p $(METAL_TRIAL_DIR)
	METAL_TRIAL_BASE=$(RESULTS_DIR)/6_final.odb RESULTS_DIR=$(METAL_TRIAL_DIR) \
	  $(PNR_BATCH) -threads 2 -log $(METAL_TRIAL_DIR)/metal_trial.log flow/metal_trial.tcl > /dev/null || \
	  { tail -n 20 $(METAL_TRIAL_DIR)/metal_trial.log; exit 1; }
	@grep '^metal_trial:' $(METAL_TRIAL_DIR)/metal_trial.log
	@grep -q '^metal_trial: wrote .*, 0 instances changed' $(METAL_TRIAL_DIR)/metal_trial.log

$(METAL_TRIAL_DIR)/6_final.gds: $(METAL_TRIAL_DIR)/6_final.def flow/gds.py flow/fill.py
	GDS_DEF=$(METAL_TRIAL_DIR)/6_final.def GDS_OUT=$@ PDK=ihp-sg13g2 \
	  KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py > $(METAL_TRIAL_DIR)/gds.log 2>&1 || { tail -n 20 $(METAL_TRIAL_DIR)/gds.log; exit 1; }
	@grep -q '^gds: wrote' $(METAL_TRIAL_DIR)/gds.log || { tail -n 20 $(METAL_TRIAL_DIR)/gds.log; exit 1; }
