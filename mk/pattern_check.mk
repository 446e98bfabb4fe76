# ----------------------------------------------------------------------------
# pattern_check.mk   Scan test patterns checked on the routed netlist
# ----------------------------------------------------------------------------

PATTERN_BUILD    := $(BUILD)/pattern_check
PATTERN_TB       := tests/checks/pattern_check_tb.sv
PATTERN_CASES    := tests/cases/pattern_check
PATTERN_TIMEOUT  := timeout 7200

# The netlist, a pattern set of the generator, its fault list and the chain
# trace that the set is held to. The trace is made from the netlist unless
# CHAINS names one.
NETLIST          ?= $(SCAN_NETLIST)
PATTERNS         ?=
FAULTS           ?=
CHAINS           ?=
PATTERN_TRACE     = $(if $(CHAINS),$(CHAINS),$(PATTERN_BUILD)/trace/$(basename $(notdir $(NETLIST))).chains)

PATTERN_RUN      ?= $(if $(PATTERNS),$(basename $(notdir $(PATTERNS))),none)
PATTERN_DIR       = $(PATTERN_BUILD)/$(PATTERN_RUN)

# Patterns in the parallel run (0 for all), serial sample, fault and proof
# samples, and the simulations run at once
PATTERN_LIMIT    ?= 0
PATTERN_SERIAL   ?= 16
PATTERN_SEED     ?= 1
FAULT_COUNT      ?= 200
FAULT_SEED       ?= 1
UNTESTABLE_COUNT ?= 20
PATTERN_JOBS     ?= 6

# Port directions and widths of the cells, read for the fault sites, and
# the cells' logic for the proofs
PATTERN_MODELS    = $(filter %.v,$(CHECK_KIT))
PATTERN_LIBERTY  := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: pattern-check-trace pattern-check-parallel pattern-check-serial pattern-check-short \
        pattern-check-faults pattern-check-untestable pattern-check-parallel-bad pattern-check-serial-bad \
        pattern-check-chains-bad pattern-check-faults-bad pattern-check-untestable-bad pattern-check-pin-force \
        pattern-check-pin-force-bad \
        pattern-check-dev pattern-check-activity

define pattern_inputs
	@[ -f "$(NETLIST)" ] || { echo "pattern_check: FAIL no netlist '$(NETLIST)'; give NETLIST=FILE"; exit 1; }
	@[ -f "$(PATTERNS)" ] || { echo "pattern_check: FAIL no pattern file '$(PATTERNS)'; give PATTERNS=FILE"; exit 1; }
endef

# ============================================================================
# Chains and pattern files
# ============================================================================

# Traced afresh for every run, in a folder of its own and then moved, so
# that runs side by side never read a trace half written
pattern-check-trace:
	@[ -f "$(NETLIST)" ] || { echo "pattern_check: FAIL no netlist '$(NETLIST)'; give NETLIST=FILE"; exit 1; }
	@mkdir -p $(PATTERN_BUILD)/trace
	$(if $(CHAINS),@echo "pattern_check: chains of $(CHAINS)",@folder=$$(mktemp -d $(PATTERN_BUILD)/trace/run.XXXXXX); \
	  $(CHECK_TIMEOUT) tclsh scripts/scan_chains.tcl $(NETLIST) $(SCAN_CHAINS) $$folder/trace.chains > $$folder/trace.log || \
	    { cat $$folder/trace.log; exit 1; }; \
	  mv $$folder/trace.chains.elements $(PATTERN_TRACE).elements && mv $$folder/trace.chains $(PATTERN_TRACE) && \
	  rm -rf $$folder; echo "pattern_check: traced $(NETLIST) into $(PATTERN_TRACE)")
	@[ $$(wc -l < $(PATTERN_TRACE)) -eq $(SCAN_CHAINS) ] || \
	  { echo "pattern_check: FAIL the trace gave no length for some chain"; exit 1; }

# $(1) run folder, $(2) pattern file: the testbench's cell include, and the
# file held to the netlist and the trace, with its serial sample
define pattern_prepare
	@mkdir -p $(1)
	$(CHECK_TIMEOUT) tclsh scripts/pattern_check.tcl cells $(NETLIST) $(PATTERN_TRACE) $(1)/pattern_cells.svh $(1)/plusargs
	$(CHECK_TIMEOUT) tclsh scripts/pattern_check.tcl verify $(NETLIST) $(PATTERN_TRACE) $(2) $(PATTERN_SERIAL) \
	  $(PATTERN_SEED) $(1)/serial.select | tee $(1)/verify.log | grep -v 'serial sample'; \
	  [ $${PIPESTATUS[0]} -eq 0 ]
endef

# $(1) run folder, $(2) log name, $(3) netlist, $(4) pattern file, $(5)
# defines and plusargs
define pattern_sim
	$(PATTERN_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(5) --top pattern_check_tb -I $(1) $(CHECK_KIT) $(3) \
	  $(PATTERN_TB) $$(cat $(1)/plusargs) +patterns=$(4) > $(1)/$(2).log 2>&1; status=$$?; \
	grep -E '^pattern_(check|fault|window):|ERROR|FATAL' $(1)/$(2).log | head -n 30; \
	[ $$status -eq 0 ] && $(call check_verdict,pattern_check,$(1)/$(2).log)
endef

# ============================================================================
# Parallel load of every pattern
# ============================================================================

pattern-check-parallel: pattern-check-trace
	$(pattern_inputs)
	$(call pattern_prepare,$(PATTERN_DIR),$(PATTERNS))
	$(call pattern_sim,$(PATTERN_DIR),parallel,$(NETLIST),$(PATTERNS),-DPATTERN_LOAD +mode=parallel +limit=$(PATTERN_LIMIT))
	@echo "check: PASS pattern-check-parallel on $(PATTERNS)"

# The first eight patterns, for CI
pattern-check-short:
	$(MAKE) --no-print-directory pattern-check-parallel PATTERN_LIMIT=8

# ============================================================================
# Serial shift through the pads
# ============================================================================

pattern-check-serial: pattern-check-trace
	$(pattern_inputs)
	$(call pattern_prepare,$(PATTERN_DIR),$(PATTERNS))
	@grep 'serial sample' $(PATTERN_DIR)/verify.log
	$(call pattern_sim,$(PATTERN_DIR),serial,$(NETLIST),$(PATTERNS),+mode=serial +select=$(PATTERN_DIR)/serial.select)
	@echo "check: PASS pattern-check-serial on $(PATTERNS), $$(wc -l < $(PATTERN_DIR)/serial.select) patterns"

# ============================================================================
# Planted pattern files
# ============================================================================

# One known unload bit flipped, in the patterns that the run applies
pattern-check-parallel-bad: pattern-check-trace
	$(pattern_inputs)
	$(call pattern_prepare,$(PATTERN_DIR)/flip_parallel,$(PATTERNS))
	tclsh scripts/pattern_check.tcl flip $(PATTERNS) $(PATTERN_SEED) $(PATTERN_LIMIT) - \
	  $(PATTERN_DIR)/flip_parallel/flipped.pat
	@if $(MAKE) --no-print-directory pattern-check-bad-run BAD_DIR=$(PATTERN_DIR)/flip_parallel \
	    BAD_ARGUMENTS="-DPATTERN_LOAD +mode=parallel +limit=$(PATTERN_LIMIT)"; then \
	  echo "check: FAIL pattern-check-parallel passed a flipped bit"; exit 1; fi
	@$(call pattern_flipped,$(PATTERN_DIR)/flip_parallel)
	@echo "check: PASS pattern-check-parallel fails on the flipped bit alone"

pattern-check-serial-bad: pattern-check-trace
	$(pattern_inputs)
	$(call pattern_prepare,$(PATTERN_DIR)/flip_serial,$(PATTERNS))
	tclsh scripts/pattern_check.tcl flip $(PATTERNS) $(PATTERN_SEED) 0 $(PATTERN_DIR)/flip_serial/serial.select \
	  $(PATTERN_DIR)/flip_serial/flipped.pat
	@if $(MAKE) --no-print-directory pattern-check-bad-run BAD_DIR=$(PATTERN_DIR)/flip_serial \
	    BAD_ARGUMENTS="+mode=serial +select=$(PATTERN_DIR)/flip_serial/serial.select"; then \
	  echo "check: FAIL pattern-check-serial passed a flipped bit"; exit 1; fi
	@$(call pattern_flipped,$(PATTERN_DIR)/flip_serial)
	@echo "check: PASS pattern-check-serial fails on the flipped bit alone"

# The run must fail with exactly one mismatch, at the flipped bit
define pattern_flipped
	read pattern chain cell < $(1)/flipped.pat.flipped; \
	grep -q "^pattern_check: mismatch pattern $$pattern chain $$chain cell $$cell " $(1)/bad.log && \
	grep -q ' 1 mismatches' $(1)/bad.log || \
	{ echo "check: FAIL the planted run did not fail on pattern $$pattern chain $$chain cell $$cell alone"; exit 1; }
endef

.PHONY: pattern-check-bad-run
pattern-check-bad-run:
	tclsh scripts/pattern_check.tcl verify $(NETLIST) $(PATTERN_TRACE) $(BAD_DIR)/flipped.pat 1 1 $(BAD_DIR)/flipped.select \
	  > /dev/null
	$(call pattern_sim,$(BAD_DIR),bad,$(NETLIST),$(BAD_DIR)/flipped.pat,$(BAD_ARGUMENTS))

# Two cells of one chain swapped in the file's chain mapping
pattern-check-chains-bad: pattern-check-trace
	$(pattern_inputs)
	@mkdir -p $(PATTERN_DIR)/swap
	tclsh scripts/pattern_check.tcl swap $(PATTERNS) $(PATTERN_SEED) $(PATTERN_DIR)/swap/swapped.pat
	@if tclsh scripts/pattern_check.tcl verify $(NETLIST) $(PATTERN_TRACE) $(PATTERN_DIR)/swap/swapped.pat 1 1 \
	    $(PATTERN_DIR)/swap/swapped.select > $(PATTERN_DIR)/swap/verify.log; then \
	  echo "check: FAIL the pattern file's chain mapping passed with two cells swapped"; exit 1; fi
	@grep -E '^pattern_check: ' $(PATTERN_DIR)/swap/verify.log
	@[ $$(grep -c 'traced' $(PATTERN_DIR)/swap/verify.log) -eq 2 ] || \
	  { echo "check: FAIL the mapping check did not name both swapped cells"; exit 1; }
	@echo "check: PASS the chain mapping check fails on two swapped cells"

# ============================================================================
# Fault sample
# ============================================================================

FAULT_DIR = $(PATTERN_DIR)/faults

# The sampled faults of the set's model, with their input pins on nets of
# their own, and the netlist so changed shown to pass without a fault
.PHONY: pattern-faults-prepare
pattern-faults-prepare: pattern-check-trace
	$(pattern_inputs)
	@[ -f "$(FAULTS)" ] || { echo "pattern_check: FAIL no fault list '$(FAULTS)'; give FAULTS=FILE"; exit 1; }
	$(call pattern_prepare,$(FAULT_DIR),$(PATTERNS))
	model=$$(awk '$$1 == "model" { print $$2; exit }' $(PATTERNS)); \
	tclsh scripts/pattern_faults.tcl sample $(FAULTS) $$model detected $(FAULT_COUNT) $(FAULT_SEED) $(FAULT_DIR)/sample.txt
	$(CHECK_TIMEOUT) tclsh scripts/pattern_faults.tcl inject $(NETLIST) "$(PATTERN_MODELS)" $(FAULT_DIR)/sample.txt \
	  $(FAULT_DIR)/netlist.v $(FAULT_DIR)/pattern_faults.svh
	$(call pattern_sim,$(FAULT_DIR),good,$(FAULT_DIR)/netlist.v,$(PATTERNS),\
	  -DPATTERN_LOAD -DPATTERN_FAULTS +mode=parallel +limit=$(PATTERN_LIMIT))

# $(1) log prefix, $(2) first fault, $(3) last fault, $(4) more plusargs:
# the faults in $(PATTERN_JOBS) simulations at once
define pattern_fault_runs
	@first=$(2); last=$(3); jobs=$(PATTERN_JOBS); \
	share=$$(( (last - first + jobs) / jobs )); pids=""; \
	for job in $$(seq 0 $$((jobs - 1))); do \
	  from=$$((first + job * share)); to=$$((from + share - 1)); [ $$to -gt $$last ] && to=$$last; \
	  [ $$from -gt $$last ] && break; \
	  $(PATTERN_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) -DPATTERN_LOAD -DPATTERN_FAULTS --top pattern_check_tb \
	    -I $(FAULT_DIR) $(CHECK_KIT) $(FAULT_DIR)/netlist.v $(PATTERN_TB) $$(cat $(FAULT_DIR)/plusargs) \
	    +patterns=$(PATTERNS) +mode=faults +fault_first=$$from +fault_last=$$to $(4) \
	    > $(FAULT_DIR)/$(1)_$$job.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(FAULT_DIR)/$(1)_*.log | grep -E '^pattern_fault: [0-9]+ .* (detected by|not detected in) ' | sort -n -k2 > $(FAULT_DIR)/$(1).txt; \
	echo "pattern_fault: $$(grep -c ' detected by ' $(FAULT_DIR)/$(1).txt) of $$(( last - first + 1 )) faults detected,\
	  $$(grep -c ' not detected ' $(FAULT_DIR)/$(1).txt) not" | tee $(FAULT_DIR)/$(1).summary; \
	grep -E 'FATAL|pattern_check: FAIL no|pattern_check: FAIL fault' $(FAULT_DIR)/$(1)_*.log | head -n 5; \
	[ $$(wc -l < $(FAULT_DIR)/$(1).txt) -eq $$(( last - first + 1 )) ] || \
	  { echo "pattern_check: FAIL $$(wc -l < $(FAULT_DIR)/$(1).txt) fault results of $$(( last - first + 1 ))"; exit 1; }; \
	exit $$status
endef

pattern-check-faults: pattern-faults-prepare
	$(call pattern_fault_runs,faults,0,$$(( $$(grep -vc '^#' $(FAULT_DIR)/sample.txt) - 1 )),+limit=$(PATTERN_LIMIT))
	@grep ' not detected ' $(FAULT_DIR)/faults.txt | sed 's/^/disagreement: /' || true
	@[ $$(grep -c ' not detected ' $(FAULT_DIR)/faults.txt) -eq 0 ] || \
	  { echo "check: FAIL pattern-check-faults, faults that the generator calls detected pass every pattern"; exit 1; }
	@echo "check: PASS pattern-check-faults, every sampled fault fails a pattern of $(PATTERNS)"

# The first eight sampled faults with their injection off: none may fail a
# pattern, so the detections of the real run are the injection's
BAD_FAULTS ?= 8

pattern-check-faults-bad: pattern-faults-prepare
	@if $(MAKE) --no-print-directory pattern-fault-bad-run; then \
	  echo "check: FAIL pattern-check-faults passed with the injection off"; exit 1; fi
	@[ $$(grep -c ' not detected ' $(FAULT_DIR)/off.txt) -eq $(BAD_FAULTS) ] || \
	  { echo "check: FAIL a fault was detected with its injection off"; exit 1; }
	@echo "check: PASS pattern-check-faults detects none of $(BAD_FAULTS) faults with the injection off"

.PHONY: pattern-fault-bad-run
pattern-fault-bad-run:
	$(call pattern_fault_runs,off,0,$$(( $(BAD_FAULTS) - 1 )),+limit=$(PATTERN_LIMIT) +fault_off)

# A force on a cell's input pin reaches only that pin, shown on a net with
# two loads; the simulator's own force on the pin reaches both
define pin_force_run
	@mkdir -p $(PATTERN_BUILD)/$(1)
	tclsh scripts/pattern_faults.tcl inject $(PATTERN_CASES)/fanout_pair.v "$(PATTERN_MODELS)" $(2) \
	  $(PATTERN_BUILD)/$(1)/netlist.v $(PATTERN_BUILD)/$(1)/pattern_faults.svh
	$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top pin_force_tb -I $(PATTERN_BUILD)/$(1) $(CHECK_KIT) \
	  $(PATTERN_BUILD)/$(1)/netlist.v $(PATTERN_CASES)/pin_force_tb.sv > $(PATTERN_BUILD)/$(1)/run.log 2>&1; \
	status=$$?; grep '^pin_force:' $(PATTERN_BUILD)/$(1)/run.log; \
	[ $$status -eq 0 ] && $(call check_verdict,pin_force,$(PATTERN_BUILD)/$(1)/run.log)
endef

pattern-check-pin-force:
	$(call pin_force_run,pin_force,$(PATTERN_CASES)/fanout_pair.faults)

# The pin fault given as a fault of its net: the other load follows, and the
# case fails
pattern-check-pin-force-bad:
	@if $(MAKE) --no-print-directory pin-force-bad-run; then \
	  echo "check: FAIL the pin force case passed a force on the whole net"; exit 1; fi
	@grep -q '^pin_force: g1.cell$$a/A stuck at 1 gives y1 0 y2 0, not 0 1' $(PATTERN_BUILD)/pin_force_net/run.log || \
	  { echo "check: FAIL the pin force case failed, but not on the second load"; exit 1; }
	@echo "check: PASS the pin force case fails when the force reaches the whole net"

.PHONY: pin-force-bad-run
pin-force-bad-run:
	$(call pin_force_run,pin_force_net,$(PATTERN_CASES)/fanout_pair_net.faults)

# ============================================================================
# Untestable faults
# ============================================================================

UNTESTABLE_DIR = $(PATTERN_DIR)/untestable

# $(1) class, $(2) count, $(3) log name
define pattern_proofs
	@mkdir -p $(UNTESTABLE_DIR)
	model=$$(awk '$$1 == "model" { print $$2; exit }' $(PATTERNS)); \
	tclsh scripts/pattern_faults.tcl sample $(FAULTS) $$model $(1) $(2) $(FAULT_SEED) $(UNTESTABLE_DIR)/$(3).sample
	$(CHECK_TIMEOUT) tclsh scripts/pattern_untestable.tcl $(NETLIST) $(PATTERNS) $(PATTERN_LIBERTY) "$(PATTERN_MODELS)" \
	  $(UNTESTABLE_DIR)/$(3).sample > $(UNTESTABLE_DIR)/$(3).log; status=$$?; \
	grep '^pattern_untestable:' $(UNTESTABLE_DIR)/$(3).log; [ $$status -eq 0 ]
endef

pattern-check-untestable: pattern-check-trace
	$(pattern_inputs)
	@[ -f "$(FAULTS)" ] || { echo "pattern_check: FAIL no fault list '$(FAULTS)'; give FAULTS=FILE"; exit 1; }
	$(call pattern_proofs,untestable,$(UNTESTABLE_COUNT),untestable)
	@echo "check: PASS pattern-check-untestable, every sampled fault proved again"

# Faults that the generator detected, given as untestable: none may be proved
pattern-check-untestable-bad:
	$(pattern_inputs)
	@[ -f "$(FAULTS)" ] || { echo "pattern_check: FAIL no fault list '$(FAULTS)'; give FAULTS=FILE"; exit 1; }
	@if $(MAKE) --no-print-directory pattern-untestable-bad-run; then \
	  echo "check: FAIL the proofs passed faults that a pattern detects"; exit 1; fi
	@! grep -E 'proved (tied|blocked|redundant):' $(UNTESTABLE_DIR)/detected.log || \
	  { echo "check: FAIL a detected fault was proved untestable"; exit 1; }
	@echo "check: PASS pattern-check-untestable proves none of the detected faults"

.PHONY: pattern-untestable-bad-run
pattern-untestable-bad-run:
	$(call pattern_proofs,detected,$(UNTESTABLE_COUNT),detected)

# ============================================================================
# Development patterns, made by simulation
# ============================================================================

# Random loads, simulated in parallel and in serial with the storage
# outside the chains unknown through each capture; the two records must
# agree. These files only exercise the checks: they are no production set.
DEV_DIR     = $(PATTERN_BUILD)/dev
DEV_COUNT  ?= 24
DEV_FAULTS ?= 60

pattern-check-dev: pattern-check-trace
	@[ -f "$(NETLIST)" ] || { echo "pattern_check: FAIL no netlist '$(NETLIST)'; give NETLIST=FILE"; exit 1; }
	@mkdir -p $(DEV_DIR)
	tclsh scripts/pattern_check.tcl cells $(NETLIST) $(PATTERN_TRACE) $(DEV_DIR)/pattern_cells.svh $(DEV_DIR)/plusargs
	@for model in stuck transition; do \
	  tclsh scripts/pattern_check.tcl stimulus $(NETLIST) $(PATTERN_TRACE) $$model $(DEV_COUNT) $(PATTERN_SEED) \
	    $(DEV_DIR)/$$model.stimulus || exit 1; \
	  for mode in parallel serial; do \
	    load=$$([ $$mode = parallel ] && echo -DPATTERN_LOAD); \
	    $(PATTERN_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $$load -DPATTERN_RECORD --top pattern_check_tb \
	      -I $(DEV_DIR) $(CHECK_KIT) $(NETLIST) $(PATTERN_TB) $$(cat $(DEV_DIR)/plusargs) \
	      +patterns=$(DEV_DIR)/$$model.stimulus +mode=$$mode +record=$(DEV_DIR)/$$model.$$mode \
	      > $(DEV_DIR)/$$model.$$mode.log 2>&1 & \
	  done; wait; \
	  grep -h '^pattern_check:' $(DEV_DIR)/$$model.*.log; \
	  grep -q 'RECORDED' $(DEV_DIR)/$$model.parallel.log && grep -q 'RECORDED' $(DEV_DIR)/$$model.serial.log || exit 1; \
	  tclsh scripts/pattern_check.tcl merge $(DEV_DIR)/$$model.parallel $(DEV_DIR)/$$model.serial \
	    $(DEV_DIR)/$$model.pat | tee $(DEV_DIR)/$$model.merge; \
	  grep -q ', 0 bits masked' $(DEV_DIR)/$$model.merge || \
	    { echo "pattern_check: FAIL the parallel and serial records of $$model differ"; exit 1; }; \
	  tclsh scripts/pattern_faults.tcl random $(NETLIST) "$(PATTERN_MODELS)" $$model $(DEV_FAULTS) $(PATTERN_SEED) \
	    $(DEV_DIR)/$$model.faults || exit 1; \
	done
	@echo "pattern_check: development sets $(DEV_DIR)/stuck.pat and $(DEV_DIR)/transition.pat"

# ============================================================================
# Activity of the serial sample for power
# ============================================================================

# The serial sample is dumped whole at the netlist's own nets, and the value
# changes are counted in each shift window (a whole load and unload) and in
# each capture window (from the first capture edge to one core period after
# the last) of a pattern with scan_en low. The busiest shift window, and for a transition set the busiest
# capture window, are simulated again and dumped alone with every level.
ACTIVITY_DIR = $(PATTERN_DIR)/activity

pattern-check-activity: pattern-check-trace
	$(pattern_inputs)
	$(call pattern_prepare,$(ACTIVITY_DIR),$(PATTERNS))
	$(call pattern_sim,$(ACTIVITY_DIR),all,$(NETLIST),$(PATTERNS),+mode=serial +select=$(ACTIVITY_DIR)/serial.select \
	  +dump=$(ACTIVITY_DIR)/all.vcd +dump_window=all +dump_level=1)
	awk -f scripts/pattern_windows.awk $(ACTIVITY_DIR)/all.log $(ACTIVITY_DIR)/all.vcd > $(ACTIVITY_DIR)/windows.txt
	rm -f $(ACTIVITY_DIR)/all.vcd
	@model=$$(awk '$$1 == "model" { print $$2; exit }' $(PATTERNS)); \
	kinds=$$([ $$model = transition ] && echo "shift capture" || echo shift); \
	rm -f $(ACTIVITY_DIR)/activity.txt; \
	for kind in $$kinds; do \
	  read kind number from to changes < <(awk -v kind=$$kind '$$1 == kind' $(ACTIVITY_DIR)/windows.txt | \
	    sort -k5,5nr | head -n 1); \
	  [ -n "$$number" ] || { echo "pattern_check: FAIL no $$kind window counted"; exit 1; }; \
	  echo "pattern_check: busiest $$kind window is pattern $$number, $$changes value changes from $$from to $$to ns"; \
	  $(PATTERN_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top pattern_check_tb -I $(ACTIVITY_DIR) $(CHECK_KIT) \
	    $(NETLIST) $(PATTERN_TB) $$(cat $(ACTIVITY_DIR)/plusargs) +patterns=$(PATTERNS) +mode=serial \
	    +select=$(ACTIVITY_DIR)/serial.select +dump=$(ACTIVITY_DIR)/$$kind.vcd +dump_window=$$kind \
	    +dump_pattern=$$number > $(ACTIVITY_DIR)/$$kind.log 2>&1 || { tail -n 5 $(ACTIVITY_DIR)/$$kind.log; exit 1; }; \
	  grep -q "^pattern_window: $$kind $$number from $$from ns" $(ACTIVITY_DIR)/$$kind.log && \
	    grep -q '^pattern_check: PASS' $(ACTIVITY_DIR)/$$kind.log || \
	    { echo "pattern_check: FAIL the dump of $$kind $$number does not start at $$from ns"; exit 1; }; \
	  gzip -f $(ACTIVITY_DIR)/$$kind.vcd; \
	  printf '%-8s %-8s %-14s %-14s %-10s %s\n' $$kind $$number $$from $$to $$changes \
	    $(ACTIVITY_DIR)/$$kind.vcd.gz >> $(ACTIVITY_DIR)/activity.txt; \
	done
	@echo "pattern_check: activity of $(PATTERNS) in $(ACTIVITY_DIR)/activity.txt, scope pattern_check_tb/dut"
	@cat $(ACTIVITY_DIR)/activity.txt

# ============================================================================
# STIL read
# ============================================================================

# The STIL files read by a STIL parser, which make installs with its one
# dependency into a virtual environment of the build folder
STIL_VENV     := $(BUILD)/stil_venv
STIL_PYTHON   := $(STIL_VENV)/bin/python
STIL_PACKAGES := semi-ate-stil==0.3.2 lark==1.3.1
STIL          ?=

.PHONY: pattern-check-stil pattern-check-stil-bad

$(STIL_PYTHON):
	rm -rf $(STIL_VENV)
	python3 -m venv $(STIL_VENV) || { echo "stil_read: FAIL no Python venv module"; exit 1; }
	$(STIL_VENV)/bin/pip install --quiet --disable-pip-version-check $(STIL_PACKAGES) || \
	  { rm -rf $(STIL_VENV); echo "stil_read: FAIL could not install $(STIL_PACKAGES)"; exit 1; }

pattern-check-stil: $(STIL_PYTHON)
	@[ -n "$(STIL)" ] || { echo "stil_read: FAIL no STIL file, give STIL=FILE..."; exit 1; }
	$(STIL_PYTHON) scripts/stil_read.py $(STIL)

# The first STIL file with its load procedure called under another name
pattern-check-stil-bad: $(STIL_PYTHON)
	@[ -n "$(STIL)" ] || { echo "stil_read: FAIL no STIL file, give STIL=FILE..."; exit 1; }
	@mkdir -p $(PATTERN_BUILD)/stil_bad
	sed '0,/Call "load_unload"/s//Call "load_unload_missing"/' $(firstword $(STIL)) > $(PATTERN_BUILD)/stil_bad/renamed.stil
	@! cmp -s $(firstword $(STIL)) $(PATTERN_BUILD)/stil_bad/renamed.stil || \
	  { echo "check: FAIL the planted STIL file calls no load procedure to rename"; exit 1; }
	@if $(STIL_PYTHON) scripts/stil_read.py $(PATTERN_BUILD)/stil_bad/renamed.stil > $(PATTERN_BUILD)/stil_bad/run.log; then \
	  cat $(PATTERN_BUILD)/stil_bad/run.log; echo "check: FAIL the STIL read passed a call of an undefined procedure"; exit 1; fi
	@cat $(PATTERN_BUILD)/stil_bad/run.log
	@grep -q 'Procedure "load_unload_missing" called .* is not defined' $(PATTERN_BUILD)/stil_bad/run.log || \
	  { echo "check: FAIL the STIL read failed, but not on the undefined procedure"; exit 1; }
	@echo "check: PASS pattern-check-stil fails on a call of an undefined procedure"
