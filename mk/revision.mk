# ----------------------------------------------------------------------------
# revision.mk   Metal revision of the layout and its planted fault
# ----------------------------------------------------------------------------

REVISION_BUILD   := $(CHECKS_BUILD)/revision
REVISION_WRITTEN := $(REVISION_BUILD)/tcon_top.v
REVISION_DOC     := doc/interface.rst

# The release whose REVISION value the layout must carry: release 1.1 is
# built from the frozen sources, and the change's checks name 1.2
REVISION_RELEASE ?= 1.1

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
	@echo "tclsh scripts/check_revision.tcl $(2) $(REVISION_DOC) $(REVISION_RELEASE)"
	@$(CHECK_TIMEOUT) tclsh scripts/check_revision.tcl $(2) $(REVISION_DOC) $(REVISION_RELEASE) > $(REVISION_BUILD)/$(1).log 2>&1; \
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

# ============================================================================
# Bench against a moved metal revision bit
# ============================================================================

# The bench must fail when a metal revision bit is moved in the RTL while its
# expected REVISION stays. The patched copy of release 1.2 is checked with
# BENCH_METAL_DESIGN=build/eco/src/design.json.
BENCH_METAL_BUILD  := $(CHECKS_BUILD)/bench_metal_bit
BENCH_METAL_DESIGN ?= design.json
BENCH_METAL_RUNS   := spi reset_pin

BENCH_METAL_JSON = python3 -c 'import json, sys; d = json.load(open("$(BENCH_METAL_DESIGN)")); print(" ".join(eval(sys.argv[1])))'
BENCH_METAL_RTL  = $(shell $(BENCH_METAL_JSON) 'd["files"]')
BENCH_METAL_TB   = $(shell $(BENCH_METAL_JSON) 'd["bench"]["files"]')
BENCH_METAL_REG  = $(filter %/reg_file.sv,$(BENCH_METAL_RTL))
BENCH_METAL_MOVED = $(patsubst $(BENCH_METAL_REG),$(BENCH_METAL_BUILD)/reg_file.sv,$(BENCH_METAL_RTL))

CHECK_TARGETS += check-bench-metal-bit

.PHONY: check-bench-metal-bit

# $(1) run name, $(2) RTL files; each bench run's log is kept
define bench_metal_sim
	@status=0; for run in $(BENCH_METAL_RUNS); do \
	  $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) -DFUNCTIONAL --top $(BENCH_TOP) $(BENCH_KIT) $(2) $(BENCH_METAL_TB) \
	    +test=$$run $(BENCH_CLOCK) > $(BENCH_METAL_BUILD)/$(1)_$$run.log 2>&1; \
	  if $(call BENCH_VERDICT,$(BENCH_METAL_BUILD)/$(1)_$$run.log); then echo "bench_metal_bit: $(1) $$run BENCH PASS"; \
	  else echo "bench_metal_bit: $(1) $$run BENCH FAIL"; status=1; fi; \
	done; exit $$status
endef

# The unplanted runs pass, and the same runs with bit $(REVISION_BAD_BIT) moved
# fail on their REVISION reads and on nothing else
check-bench-metal-bit:
	@mkdir -p $(BENCH_METAL_BUILD)
	@[ -f $(BENCH_METAL_REG) ] || { echo "check: FAIL bench-metal-bit finds no reg_file.sv in $(BENCH_METAL_DESIGN)"; exit 1; }
	$(call bench_metal_sim,unplanted,$(BENCH_METAL_RTL))
	tclsh tests/cases/revision/move_metal_bit.tcl $(BENCH_METAL_REG) $(REVISION_BAD_BIT) $(BENCH_METAL_BUILD)/reg_file.sv
	@if $(MAKE) --no-print-directory bench-metal-bit-moved-run; then \
	  echo "check: FAIL bench-metal-bit passed the RTL with bit $(REVISION_BAD_BIT) moved"; exit 1; fi
	@for run in $(BENCH_METAL_RUNS); do \
	  log=$(BENCH_METAL_BUILD)/moved_$$run.log; \
	  grep -m 3 '^ERROR' $$log; \
	  grep -q '^ERROR .*REVISION.*register 0x000d reads' $$log && \
	  ! grep '^ERROR' $$log | grep -v -q 'REVISION.*register 0x000d reads' || \
	    { echo "check: FAIL bench-metal-bit: run $$run failed, but not on its REVISION reads alone"; exit 1; }; \
	done
	@echo "check: PASS bench-metal-bit passes the RTL and fails on REVISION with bit $(REVISION_BAD_BIT) moved"

.PHONY: bench-metal-bit-moved-run
bench-metal-bit-moved-run:
	$(call bench_metal_sim,moved,$(BENCH_METAL_MOVED))
