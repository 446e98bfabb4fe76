# ----------------------------------------------------------------------------
# revision.mk   Metal revision of the layout and its planted fault
# ----------------------------------------------------------------------------

REVISION_BUILD   := $(CHECKS_BUILD)/revision
REVISION_WRITTEN := $(REVISION_BUILD)/tcon_top.v
REVISION_DOC     := doc/interface.rst

# Any other netlist with the same instance names can be checked instead,
# the synthesized one for instance
REVISION_NETLIST ?= $(REVISION_WRITTEN)

# The bit that the planted fault moves to its tie-high cell
REVISION_BAD_BIT := 2

CHECK_TARGETS += check-revision check-revision-bad

.PHONY: check-revision check-revision-bad revision-netlist

# The netlist is written afresh from the newest database at every run
revision-netlist:
	@mkdir -p $(REVISION_BUILD)
	@[ -n "$(CHECK_DATABASE)" ] || { echo "revision_check: FAIL no layout database in $(RESULTS_DIR)"; exit 1; }
	NETLIST_DATABASE=$(CHECK_DATABASE) NETLIST_OUT=$(REVISION_WRITTEN) NETLIST_REMOVE_CELLS="$(IO_BONDPAD_NAME)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -log $(REVISION_BUILD)/write_netlist.log scripts/write_netlist.tcl > /dev/null || \
	  { tail -n 5 $(REVISION_BUILD)/write_netlist.log; exit 1; }

REVISION_SOURCE := $(if $(filter $(REVISION_WRITTEN),$(REVISION_NETLIST)),revision-netlist)

# $(1) run name, $(2) netlist
define revision_check
	@mkdir -p $(REVISION_BUILD)
	@echo "tclsh scripts/check_revision.tcl $(2) $(REVISION_DOC)"
	@$(CHECK_TIMEOUT) tclsh scripts/check_revision.tcl $(2) $(REVISION_DOC) > $(REVISION_BUILD)/$(1).log 2>&1; \
	status=$$?; grep '^revision_check:' $(REVISION_BUILD)/$(1).log || tail -n 5 $(REVISION_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && $(call check_verdict,revision_check,$(REVISION_BUILD)/$(1).log)
endef

check-revision: $(REVISION_SOURCE)
	$(call revision_check,netlist,$(REVISION_NETLIST))
	@echo "check: PASS revision on $(REVISION_NETLIST)"

# The same netlist with one bit moved from its tie-low to its tie-high cell
check-revision-bad: $(REVISION_SOURCE)
	@mkdir -p $(REVISION_BUILD)
	tclsh tests/cases/revision/generate.tcl $(REVISION_NETLIST) $(REVISION_BAD_BIT) $(REVISION_BUILD)/swapped.v
	@if $(MAKE) --no-print-directory revision-bad-run; then \
	  echo "check: FAIL revision passed the netlist with bit $(REVISION_BAD_BIT) on its tie-high cell"; exit 1; fi
	@grep -q '^revision_check: bit $(REVISION_BAD_BIT) is 1, u_tie_high' $(REVISION_BUILD)/swapped.log && \
	 grep -q '^revision_check: FAIL metal revision [0-9]* in the netlist' $(REVISION_BUILD)/swapped.log || \
	  { echo "check: FAIL revision failed on the planted netlist, but not on bit $(REVISION_BAD_BIT)"; exit 1; }
	@echo "check: PASS revision fails on the netlist with bit $(REVISION_BAD_BIT) on its tie-high cell"

.PHONY: revision-bad-run
revision-bad-run:
	$(call revision_check,swapped,$(REVISION_BUILD)/swapped.v)
