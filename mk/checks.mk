# ----------------------------------------------------------------------------
# checks.mk   The project's own checks and their planted faults
# ----------------------------------------------------------------------------

CHECKS_BUILD  := $(BUILD)/checks
CHECK_LIMITS  ?= scripts/check_limits.txt
CHECK_CASES   := tests/cases/checks
CHECK_TIMEOUT := timeout 1800

CHECK_KIT := -DFUNCTIONAL \
             $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
             $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
             $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
             $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(IHP)/sg13g2_io/verilog/sg13g2_io.v \
             $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The newest layout database, from routing back to placement
CHECK_DATABASE = $(firstword $(wildcard $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/routed.odb \
                                        $(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/placed.odb))

# A simulation passes only if the simulator succeeds and the log holds the
# check's PASS line
check_verdict = grep -q '^$(1): PASS' $(2)

# Each check and each planted fault, for the summary of make checks
CHECK_TARGETS := check-reset-sim check-reset-sim-bad check-scan-shift check-scan-shift-bad \
                 check-latency check-latency-bad check-clock-tree check-clock-tree-bad \
                 check-ir-workloads check-ir-workloads-bad

.PHONY: checks $(CHECK_TARGETS)

checks:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; rm -f $(CHECKS_BUILD)/summary.txt; \
	echo "checks: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb flow constraints || echo ' with local changes')" \
	  | tee $(CHECKS_BUILD)/summary.txt; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS_BUILD)/$$target.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s\n' $$target $$verdict | tee -a $(CHECKS_BUILD)/summary.txt; \
	  grep -E '(reset_check|scan_check|latency_check|clock_tree|ir_workloads|power_window|check): ' \
	    $(CHECKS_BUILD)/$$target.log | grep -E 'PASS|FAIL|figure|wrong' | sed 's/^/    /'; \
	done; \
	exit $$status

# ============================================================================
# Four-state reset simulation
# ============================================================================

RESET_BUILD   := $(CHECKS_BUILD)/reset
RESET_NETLIST ?= $(BUILD)/synth/tcon_top.v
RESET_TB      := tests/checks/reset_check_tb.sv

# $(1) run name, $(2) design files, $(3) simulator flags
define reset_sim
	@mkdir -p $(RESET_BUILD)
	@for file in $(filter-out -D%,$(2)) $(RESET_TB); do \
	  [ -f $$file ] || { echo "reset_check: FAIL no file $$file"; exit 1; }; done
	$(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(3) --top reset_check_tb $(CHECK_KIT) $(2) $(RESET_TB) \
	  > $(RESET_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "reset_check: $(1)"; grep -E '^reset_check:|ERROR' $(RESET_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && $(call check_verdict,reset_check,$(RESET_BUILD)/$(1).log)
endef

check-reset-sim:
	$(call reset_sim,rtl,$(CHECK_RTL),)
	$(call reset_sim,netlist,$(RESET_NETLIST),$(SIM_NETLIST_FLAGS))
	@echo "check: PASS reset-sim on the RTL and on $(RESET_NETLIST)"

# The synthesized netlist with the panel clock divider's reset removed
check-reset-sim-bad:
	@mkdir -p $(RESET_BUILD)
	tclsh $(CHECK_CASES)/generate.tcl reset_removed $(RESET_NETLIST) $(RESET_BUILD)/bad_netlist.v
	@if $(MAKE) --no-print-directory reset-sim-bad-run; then \
	  echo "check: FAIL reset-sim passed the netlist without a reset"; exit 1; fi
	@grep -q '^reset_check: pnl_clk unknown' $(RESET_BUILD)/bad.log || \
	  { echo "check: FAIL reset-sim failed on the planted netlist, but not on pnl_clk"; exit 1; }
	@echo "check: PASS reset-sim fails on the netlist without the divider's reset"

.PHONY: reset-sim-bad-run
reset-sim-bad-run:
	$(call reset_sim,bad,$(RESET_BUILD)/bad_netlist.v,$(SIM_NETLIST_FLAGS))

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_BUILD   := $(CHECKS_BUILD)/scan
SCAN_NETLIST := $(SCAN_BUILD)/tcon_top.v
SCAN_TB      := tests/checks/scan_check_tb.sv

# The netlist is written afresh from the newest database at every run
.PHONY: scan-netlist
scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	@[ -n "$(CHECK_DATABASE)" ] || { echo "scan_check: FAIL no layout database in $(RESULTS_DIR)"; exit 1; }
	NETLIST_DATABASE=$(CHECK_DATABASE) NETLIST_OUT=$(SCAN_NETLIST) NETLIST_REMOVE_CELLS="$(IO_BONDPAD_NAME)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -log $(SCAN_BUILD)/write_netlist.log scripts/write_netlist.tcl > /dev/null || \
	  { tail -n 5 $(SCAN_BUILD)/write_netlist.log; exit 1; }

# $(1) run name, $(2) netlist, traced for the chain lengths that it is then
# shifted with
define scan_sim
	$(CHECK_TIMEOUT) tclsh scripts/scan_chains.tcl $(2) $(SCAN_CHAINS) $(SCAN_BUILD)/$(1).chains
	@[ $$(wc -l < $(SCAN_BUILD)/$(1).chains) -eq $(SCAN_CHAINS) ] || \
	  { echo "scan_check: FAIL the trace gave no length for some chain"; exit 1; }
	$(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top scan_check_tb $(CHECK_KIT) $(2) $(SCAN_TB) \
	  $$(awk '{ printf "+chain%d=%d +inverted%d=%d ", $$2, $$4, $$2, $$8 }' $(SCAN_BUILD)/$(1).chains) \
	  > $(SCAN_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E '^scan_check:|ERROR' $(SCAN_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && $(call check_verdict,scan_check,$(SCAN_BUILD)/$(1).log)
endef

check-scan-shift: scan-netlist
	$(call scan_sim,shift,$(SCAN_NETLIST))
	@echo "check: PASS scan-shift on $(CHECK_DATABASE)"

# One flop of chain 2 with its scan enable tied low
check-scan-shift-bad: scan-netlist
	$(CHECK_TIMEOUT) tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/good.chains
	tclsh $(CHECK_CASES)/generate.tcl chain_broken $(SCAN_NETLIST) $(SCAN_BUILD)/good.chains.elements \
	  $(SCAN_BUILD)/bad_netlist.v
	@if $(MAKE) --no-print-directory scan-shift-bad-run; then \
	  echo "check: FAIL scan-shift passed a broken chain"; exit 1; fi
	@grep -q '^scan_check: chain 2 .* wrong' $(SCAN_BUILD)/bad.log || \
	  { echo "check: FAIL scan-shift failed on the planted netlist, but not on chain 2"; exit 1; }
	@echo "check: PASS scan-shift fails on the netlist with chain 2 broken"

.PHONY: scan-shift-bad-run
scan-shift-bad-run:
	$(call scan_sim,bad,$(SCAN_BUILD)/bad_netlist.v)

# One clock gate tap with its test enable tied low, on a layout with gate
# taps: the registers behind it stop shifting
.PHONY: check-scan-shift-gate-bad scan-shift-gate-bad-run
check-scan-shift-gate-bad: scan-netlist
	awk -f $(CHECK_CASES)/tie_gate_test_enable.awk $(SCAN_NETLIST) > $(SCAN_BUILD)/gate_netlist.v
	@if $(MAKE) --no-print-directory scan-shift-gate-bad-run; then \
	  echo "check: FAIL scan-shift passed a gate tap with its test enable low"; exit 1; fi
	@grep -q '^scan_check: chain [0-9]* .* wrong' $(SCAN_BUILD)/gate.log || \
	  { echo "check: FAIL scan-shift failed on the gate fault, but on no chain"; exit 1; }
	@echo "check: PASS scan-shift fails with one gate tap's test enable low"

scan-shift-gate-bad-run:
	$(call scan_sim,gate,$(SCAN_BUILD)/gate_netlist.v)

# ============================================================================
# Pixel latency from FIFO read to line buffer write
# ============================================================================

LATENCY_BUILD := $(CHECKS_BUILD)/latency
LATENCY_TB    := tests/checks/latency_check_tb.sv

# $(1) run name, $(2) limits file
define latency_sim
	@mkdir -p $(LATENCY_BUILD)
	@[ -f $(2) ] || { echo "latency_check: FAIL no limits file $(2)"; exit 1; }
	@limit=$$(awk '$$1 == "pixel_latency_cycles" { print $$2 }' $(2)); \
	[ -n "$$limit" ] || { echo "latency_check: FAIL $(2) holds no pixel_latency_cycles"; exit 1; }; \
	echo "$(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) --top latency_check_tb ... +limit=$$limit"; \
	$(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) --top latency_check_tb $(CHECK_KIT) $(CHECK_RTL) $(LATENCY_TB) +limit=$$limit \
	  > $(LATENCY_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E '^latency_check:|ERROR' $(LATENCY_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && $(call check_verdict,latency_check,$(LATENCY_BUILD)/$(1).log)
endef

check-latency:
	$(call latency_sim,frame,$(CHECK_LIMITS))
	@echo "check: PASS latency over one link frame"

# The same frame against a limit below the measured figure
check-latency-bad:
	@if $(MAKE) --no-print-directory latency-bad-run; then \
	  echo "check: FAIL latency passed a limit below its figure"; exit 1; fi
	@grep -q '^latency_check: figure pixel_latency_cycles' $(LATENCY_BUILD)/tight.log || \
	  { echo "check: FAIL latency failed on the tight limit without a figure"; exit 1; }
	@echo "check: PASS latency fails against the tight limit"

.PHONY: latency-bad-run
latency-bad-run:
	$(call latency_sim,tight,$(CHECK_CASES)/tight.limits)

# ============================================================================
# Core clock skew, trunk balance and link clock insertion delay
# ============================================================================

CLOCK_BUILD := $(CHECKS_BUILD)/clock_tree

# The newest database with a clock tree, and its extracted parasitics if any.
# CLOCK_SPEF can name others, such as those of sign-off.
CLOCK_DATABASE  = $(firstword $(wildcard $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/routed.odb $(RESULTS_DIR)/cts.odb))
CLOCK_SPEF     ?= $(firstword $(wildcard $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/routed.spef))

# $(1) run name, $(2) limits file
define clock_tree_check
	@mkdir -p $(CLOCK_BUILD)
	CHECK_DATABASE="$(CLOCK_DATABASE)" CHECK_SPEF="$(CLOCK_SPEF)" CHECK_SDC=constraints/tcon_func.sdc \
	  CHECK_LIMITS=$(2) $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 4 -log $(CLOCK_BUILD)/$(1).log \
	  scripts/check_clock_tree.tcl > /dev/null; status=$$?; \
	grep '^clock_tree:' $(CLOCK_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && $(call check_verdict,clock_tree,$(CLOCK_BUILD)/$(1).log)
endef

check-clock-tree:
	$(call clock_tree_check,slow,$(CHECK_LIMITS))
	@echo "check: PASS clock-tree on $(CLOCK_DATABASE)"

# The same database against limits below its figures
check-clock-tree-bad:
	@if $(MAKE) --no-print-directory clock-tree-bad-run; then \
	  echo "check: FAIL clock-tree passed limits below its figures"; exit 1; fi
	@grep -q 'FAIL core_clk skew' $(CLOCK_BUILD)/tight.log && grep -q 'FAIL core_clk tap spread' $(CLOCK_BUILD)/tight.log && \
	  grep -q 'FAIL link_clk insertion' $(CLOCK_BUILD)/tight.log || \
	  { echo "check: FAIL clock-tree failed on the tight limits, but not on all three figures"; exit 1; }
	@echo "check: PASS clock-tree fails against the tight limits"

.PHONY: clock-tree-bad-run
clock-tree-bad-run:
	$(call clock_tree_check,tight,$(CHECK_CASES)/tight.limits)

# ============================================================================
# Heavier power workload
# ============================================================================

POWER_BUILD    := $(CHECKS_BUILD)/power
POWER_TB       := tests/checks/power_window_tb.sv
POWER_WINDOWS  := workload bist
POWER_CONFIG   := signoff/tcon_top.base.toml
POWER_SCOPE    := power_window_tb/bench/dut

# The workload reaches its window after some 1.6 million core cycles, which
# take about 16 minutes on the netlist
POWER_TIMEOUT  := timeout 3600

# Power is judged on the routed database with its extracted parasitics. Until
# they exist the newest database stands in, and the check fails.
POWER_DATABASE = $(firstword $(wildcard $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/routed.odb) $(CHECK_DATABASE))
POWER_SPEF     = $(firstword $(wildcard $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/routed.spef))

# Typical corner, where sign-off takes power
POWER_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(POWER_BUILD)/tcon_top.v: $(POWER_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@[ -n "$(POWER_DATABASE)" ] || { echo "ir_workloads: FAIL no layout database in $(RESULTS_DIR)"; exit 1; }
	NETLIST_DATABASE=$(POWER_DATABASE) NETLIST_OUT=$@ NETLIST_REMOVE_CELLS="$(IO_BONDPAD_NAME)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -log $(POWER_BUILD)/write_netlist.log scripts/write_netlist.tcl > /dev/null || \
	  { rm -f $@; tail -n 5 $(POWER_BUILD)/write_netlist.log; exit 1; }

# Each bench run on the netlist, dumping its activity window; both run at once
$(POWER_BUILD)/%.vcd: $(POWER_BUILD)/tcon_top.v $(POWER_TB) $(BENCH_FILES)
	$(POWER_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top power_window_tb $(CHECK_KIT) $< $(BENCH_FILES) \
	  $(POWER_TB) +test=$* +power_window=$* +power_dump=$@.part +period_ns=11.765 > $(POWER_BUILD)/$*.log 2>&1; \
	status=$$?; grep '^power_window:' $(POWER_BUILD)/$*.log; \
	[ $$status -eq 0 ] && grep -q '^power_window: PASS' $(POWER_BUILD)/$*.log && mv $@.part $@

# $(1) run name, $(2) sign-off configuration
define power_analysis
	POWER_CONFIG=$(2) POWER_DATABASE="$(POWER_DATABASE)" POWER_SPEF="$(POWER_SPEF)" POWER_SDC=constraints/tcon_func.sdc \
	  POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_RUNS="$(foreach run,$(POWER_WINDOWS),test=$(run) $(POWER_BUILD)/$(run).vcd)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 4 -log $(POWER_BUILD)/$(1).log scripts/ir_workloads.tcl > /dev/null; \
	grep '^ir_workloads:' $(POWER_BUILD)/$(1).log
endef

# The analysis log is kept whatever its verdict, for the planted case
$(POWER_BUILD)/signoff.log: $(foreach run,$(POWER_WINDOWS),$(POWER_BUILD)/$(run).vcd) $(POWER_CONFIG) \
                            scripts/ir_workloads.tcl
	$(call power_analysis,signoff,$(POWER_CONFIG))

check-ir-workloads: $(POWER_BUILD)/signoff.log
	@grep '^ir_workloads:' $<
	@$(call check_verdict,ir_workloads,$<)

# The configuration with [power] naming the lighter run
check-ir-workloads-bad: $(POWER_BUILD)/signoff.log
	tclsh $(CHECK_CASES)/generate.tcl power_lighter $(POWER_CONFIG) $< $(POWER_BUILD)/lighter.toml
	$(call power_analysis,lighter,$(POWER_BUILD)/lighter.toml)
	@if $(call check_verdict,ir_workloads,$(POWER_BUILD)/lighter.log); then \
	  echo "check: FAIL ir-workloads passed a configuration that names the lighter run"; exit 1; fi
	@grep -q "^ir_workloads: FAIL .* names .* but the heavier" $(POWER_BUILD)/lighter.log || \
	  { echo "check: FAIL ir-workloads failed on the planted configuration, but not on its run"; exit 1; }
	@echo "check: PASS ir-workloads fails on the configuration that names the lighter run"

# ============================================================================
# Antennas with diodes counted strictly
# ============================================================================

ANTENNA_BUILD := $(CHECKS_BUILD)/antenna

.PHONY: check-antenna-strict check-antenna-strict-bad

# The kit's antenna rules on the final GDS, with a diode counted only where
# it joins a gate at or below the metal being judged; runs for about 1.5 h
check-antenna-strict:
	@[ -f $(RESULTS_DIR)/6_final.gds ] || { echo "antenna_strict: FAIL no GDS $(RESULTS_DIR)/6_final.gds"; exit 1; }
	scripts/antenna_strict.sh $(RESULTS_DIR)/6_final.gds $(DESIGN_NAME) $(ANTENNA_BUILD)/final

# A gate joined to a long Metal1 wire without a diode
check-antenna-strict-bad:
	@mkdir -p $(ANTENNA_BUILD)/bad
	klayout -b -r tests/cases/antenna/plant.py -rd output=$(ANTENNA_BUILD)/bad/antenna_case.gds
	@if scripts/antenna_strict.sh $(ANTENNA_BUILD)/bad/antenna_case.gds antenna_case $(ANTENNA_BUILD)/bad \
	     > $(ANTENNA_BUILD)/bad/run.log 2>&1; then \
	  echo "check: FAIL antenna-strict passed the planted antenna"; exit 1; fi
	@grep -q '^Ant.b_Metal1 [1-9]' $(ANTENNA_BUILD)/bad/summary.txt || \
	  { cat $(ANTENNA_BUILD)/bad/run.log; echo "check: FAIL antenna-strict failed, but not on Ant.b_Metal1"; exit 1; }
	@echo "check: PASS antenna-strict marks the planted Metal1 antenna"

# ============================================================================
# TopMetal2 space beside wide lines
# ============================================================================

TM2_BUILD := $(CHECKS_BUILD)/tm2_wide_space

.PHONY: check-tm2-wide-space check-tm2-wide-space-bad

# The kit's recommended TM2.bR on the final GDS, with transparent separation
# where the kit's deck shields the space beside a wide line by the line's
# own copy; sign-off runs the same deck as an own deck on release 4.0
check-tm2-wide-space:
	@[ -f $(RESULTS_DIR)/6_final.gds ] || { echo "tm2_wide_space: FAIL no GDS $(RESULTS_DIR)/6_final.gds"; exit 1; }
	@mkdir -p $(TM2_BUILD)/final
	@rm -f $(TM2_BUILD)/final/summary.txt $(TM2_BUILD)/final/tm2.lyrdb
	klayout -b -r scripts/tm2_wide_space.drc -rd input=$(RESULTS_DIR)/6_final.gds -rd top_cell=$(DESIGN_NAME) \
	  -rd report=$(TM2_BUILD)/final/tm2.lyrdb -rd summary=$(TM2_BUILD)/final/summary.txt \
	  > $(TM2_BUILD)/final/klayout.log 2>&1 || \
	  { tail -n 5 $(TM2_BUILD)/final/klayout.log; echo "tm2_wide_space: FAIL the deck did not end cleanly"; exit 1; }
	@[ -s $(TM2_BUILD)/final/summary.txt ] || { echo "tm2_wide_space: FAIL no summary"; exit 1; }
	@cat $(TM2_BUILD)/final/summary.txt
	@$(call check_verdict,tm2_wide_space,$(TM2_BUILD)/final/summary.txt)

# Two 10 um lines 3.0 um apart and a 2.2 um line 4.4 um beside a 10 um
# line must each be marked once, and two 10 um lines 5.0 um apart not
check-tm2-wide-space-bad:
	@mkdir -p $(TM2_BUILD)/bad
	@rm -f $(TM2_BUILD)/bad/summary.txt
	klayout -b -r tests/cases/tm2_wide_space/plant.py -rd output=$(TM2_BUILD)/bad/tm2_case.gds
	klayout -b -r scripts/tm2_wide_space.drc -rd input=$(TM2_BUILD)/bad/tm2_case.gds -rd top_cell=tm2_case \
	  -rd report=$(TM2_BUILD)/bad/tm2.lyrdb -rd summary=$(TM2_BUILD)/bad/summary.txt > $(TM2_BUILD)/bad/klayout.log 2>&1
	@cat $(TM2_BUILD)/bad/summary.txt
	@if $(call check_verdict,tm2_wide_space,$(TM2_BUILD)/bad/summary.txt); then \
	  echo "check: FAIL tm2-wide-space passed the planted lines"; exit 1; fi
	@grep -qx 'marker TM2.bR at (100.00, 11.50), run 200.00 um, space 3.000 um' $(TM2_BUILD)/bad/summary.txt && \
	 grep -qx 'marker TM2.bR at (100.00, 67.20), run 200.00 um, space 4.400 um' $(TM2_BUILD)/bad/summary.txt && \
	 [ $$(grep -c '^marker ' $(TM2_BUILD)/bad/summary.txt) -eq 2 ] || \
	  { echo "check: FAIL tm2-wide-space did not mark the two planted spaces alone"; exit 1; }
	@echo "check: PASS tm2-wide-space marks the planted spaces of 3.0 and 4.4 um, and not that of 5.0 um"
