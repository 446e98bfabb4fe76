# ----------------------------------------------------------------------------
# power.mk   Power workload activity and static drop per rail
# ----------------------------------------------------------------------------

RAIL_BUILD      := $(BUILD)/power_handoff
ACTIVITY_TB     := tests/checks/activity_window_tb.sv
RAIL_DATABASE    = $(RESULTS_DIR)/6_final.odb

# The sign-off run whose window and drop figures are read; make signoff
# writes build/signoff_full
SIGNOFF_RESULTS ?= $(SIGNOFF_OUT)

# Runs as the bench names them, the power workload first
RAIL_RUNS           := bist workload
RAIL_VCD_bist       := $(RAIL_BUILD)/bist.vcd
RAIL_VCD_workload   := $(RAIL_BUILD)/workload.vcd
RAIL_SCOPE_bist     := activity_window_tb/bench/dut
RAIL_SCOPE_workload := $(POWER_SCOPE)

.PHONY: handoff-activity rail-drop rail-maps

# ============================================================================
# Activity of each workload
# ============================================================================

# Netlist of the final layout without bond pads, as the checks simulate it
$(RAIL_BUILD)/tcon_top.v: $(RAIL_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$(RAIL_DATABASE) NETLIST_OUT=$@ NETLIST_REMOVE_CELLS="$(IO_BONDPAD_NAME)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -log $(RAIL_BUILD)/write_netlist.log scripts/write_netlist.tcl > /dev/null || \
	  { rm -f $@; tail -n 5 $(RAIL_BUILD)/write_netlist.log; exit 1; }

# The power workload's window is the one that sign-off counted: the figures
# that [power] names, as the bench printed them in sign-off's activity run
$(RAIL_BUILD)/bist.window: $(POWER_CONFIG) $(SIGNOFF_RESULTS)/activity/run.log
	@mkdir -p $(@D)
	@run=$$(awk '/^\[/ { table = $$1 } table == "[power]" && $$1 == "workload" { gsub(/"/, "", $$3); print $$3 }' $(POWER_CONFIG)); \
	from=$$(awk '/^\[/ { table = $$1 } table == "[power]" && $$1 == "from_ns" { gsub(/"/, "", $$3); print $$3 }' $(POWER_CONFIG)); \
	to=$$(awk '/^\[/ { table = $$1 } table == "[power]" && $$1 == "to_ns" { gsub(/"/, "", $$3); print $$3 }' $(POWER_CONFIG)); \
	[ "$$run" = "test=bist" ] || { echo "activity: FAIL $(POWER_CONFIG) names \"$$run\" under [power], not test=bist"; exit 1; }; \
	from_ns=$$(awk -v name=$$from '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(SIGNOFF_RESULTS)/activity/run.log); \
	to_ns=$$(awk -v name=$$to '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(SIGNOFF_RESULTS)/activity/run.log); \
	[ -n "$$from_ns" ] && [ -n "$$to_ns" ] || \
	  { echo "activity: FAIL no figures $$from and $$to in $(SIGNOFF_RESULTS)/activity/run.log"; exit 1; }; \
	echo "$$run $$from_ns $$to_ns" > $@
	@echo "activity: window $$(cat $@) from $(SIGNOFF_RESULTS)"

$(SIGNOFF_RESULTS)/activity/run.log:
	@echo "activity: FAIL no $@; run make signoff, or name a sign-off folder with SIGNOFF_RESULTS"; exit 1

# BIST on the netlist, dumped over that window. The bench prints the same
# figures again, and they must agree with the window.
$(RAIL_BUILD)/bist.vcd: $(RAIL_BUILD)/tcon_top.v $(RAIL_BUILD)/bist.window $(ACTIVITY_TB) $(BENCH_FILES)
	read run from_ns to_ns < $(RAIL_BUILD)/bist.window; \
	$(POWER_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top activity_window_tb $(CHECK_KIT) $< $(BENCH_FILES) \
	  $(ACTIVITY_TB) +$$run +period_ns=11.765 +window_from_ns=$$from_ns +window_to_ns=$$to_ns +window_dump=$@.part \
	  > $(RAIL_BUILD)/bist.log 2>&1; status=$$?; \
	grep -E '^activity_window:|^FIGURE bist_window' $(RAIL_BUILD)/bist.log; \
	[ $$status -eq 0 ] && grep -q '^activity_window: PASS' $(RAIL_BUILD)/bist.log || exit 1; \
	[ "$$(awk '$$2 == "bist_window_start_ns" { print $$3 }' $(RAIL_BUILD)/bist.log)" = "$$from_ns" ] || \
	  { echo "activity: FAIL the bench's window start differs from sign-off's $$from_ns ns"; exit 1; }; \
	mv $@.part $@

# The link workload's window is the own check's, two whole line periods of
# the frame that inverts every pixel, and its run is the check's run
$(RAIL_BUILD)/workload.vcd: $(RAIL_BUILD)/tcon_top.v $(POWER_TB) $(BENCH_FILES)
	$(POWER_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top power_window_tb $(CHECK_KIT) $< $(BENCH_FILES) \
	  $(POWER_TB) +test=workload +power_window=workload +power_dump=$@.part +period_ns=11.765 \
	  > $(RAIL_BUILD)/workload.log 2>&1; status=$$?; \
	grep '^power_window:' $(RAIL_BUILD)/workload.log; \
	[ $$status -eq 0 ] && grep -q '^power_window: PASS' $(RAIL_BUILD)/workload.log && mv $@.part $@

$(RAIL_BUILD)/workload.window: $(RAIL_BUILD)/workload.vcd
	@awk '$$1 == "power_window:" && $$3 == "from" { print "test=workload", $$4, $$7 }' $(RAIL_BUILD)/workload.log > $@
	@[ -s $@ ] || { echo "activity: FAIL no window in $(RAIL_BUILD)/workload.log"; rm -f $@; exit 1; }

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF_ACTIVITY := $(foreach run,$(RAIL_RUNS),$(HANDOFF_DIR)/activity_$(run).vcd.gz) $(HANDOFF_DIR)/activity.txt

handoff-activity: $(HANDOFF_ACTIVITY)

define compress_activity
	@mkdir -p $(@D)
	gzip -c $< > $@.part && mv $@.part $@
endef

$(HANDOFF_DIR)/activity_bist.vcd.gz: $(RAIL_VCD_bist)
	$(compress_activity)

$(HANDOFF_DIR)/activity_workload.vcd.gz: $(RAIL_VCD_workload)
	$(compress_activity)

$(HANDOFF_DIR)/activity.txt: $(foreach run,$(RAIL_RUNS),$(RAIL_BUILD)/$(run).window)
	@mkdir -p $(@D)
	@{ echo "# Activity of tcon_top's two power workloads, generated by make handoff-activity"; \
	   echo "# at commit $$(git rev-parse --short HEAD) from the layout in $(RESULTS_DIR)."; \
	   echo "# Each dump covers exactly its window, in absolute simulation time, on the"; \
	   echo "# netlist of the layout without bond pads, at core_clk 11.765 ns, without cell delays."; \
	   echo "# test=bist is the power workload that $(POWER_CONFIG) names under [power]."; \
	   printf '%-14s %-26s %-12s %-12s %s\n' run file from_ns to_ns scope; \
	   $(foreach run,$(RAIL_RUNS),read name from_ns to_ns < $(RAIL_BUILD)/$(run).window; \
	     printf '%-14s %-26s %-12s %-12s %s\n' $$name activity_$(run).vcd.gz $$from_ns $$to_ns $(RAIL_SCOPE_$(run));) \
	 } > $@
	@cat $@

# ============================================================================
# Static drop per rail
# ============================================================================

# Both rails at each workload's own power and at 1.25 times it, at the
# typical corner, with ideal supplies at the core supply pads
RAIL_DROP    := $(RAIL_BUILD)/drop
RAIL_VOLTAGE := 1.2
RAIL_SCALES  := 1.00 1.25
RAIL_NETS    := VDD VSS

$(RAIL_DROP)/bist.drop.txt: $(RAIL_VCD_bist)
$(RAIL_DROP)/workload.drop.txt: $(RAIL_VCD_workload)
$(RAIL_DROP)/%.drop.txt: scripts/rail_drop.tcl $(RAIL_DATABASE)
	@mkdir -p $(@D)
	RAIL_RUN=$* RAIL_VCD=$(RAIL_VCD_$*) RAIL_SCOPE=$(RAIL_SCOPE_$*) RAIL_OUT=$(@D) \
	  RAIL_DATABASE=$(RAIL_DATABASE) RAIL_SDC=constraints/tcon_func.sdc RAIL_LIB_FILES="$(TYP_LIB_FILES)" \
	  RAIL_VOLTAGE=$(RAIL_VOLTAGE) RAIL_SCALES="$(RAIL_SCALES)" RAIL_NETS="$(RAIL_NETS)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 2 -log $(@D)/$*.log scripts/rail_drop.tcl > /dev/null || \
	  { tail -n 20 $(@D)/$*.log; exit 1; }
	@grep -q '^rail_drop: wrote' $(@D)/$*.log || { tail -n 20 $(@D)/$*.log; exit 1; }

# Each figure against the specification's limits: 2% of the supply at 1.25
# times the power, which is 1.6% at the power itself
rail-drop: $(foreach run,$(RAIL_RUNS),$(RAIL_DROP)/$(run).drop.txt)
	@for run in $(RAIL_RUNS); do grep '^rail_drop: power' $(RAIL_DROP)/$$run.log; done
	@awk 'FNR > 1 { limit = ($$3 > 1.0) ? 2.0 : 1.6; \
	  printf "%s, limit %.1f%%, %s\n", $$0, limit, ($$6 <= limit) ? "within" : "over" }' $^

# ============================================================================
# Drop maps of the power workload
# ============================================================================

# Drawn from sign-off's voltage files, with the macros and pads of the drop
# run on the same layout
SIGNOFF_RUN     ?= $(notdir $(SIGNOFF_RESULTS))
RAIL_MAP_DIR    := $(RAIL_BUILD)/maps
RAIL_NET_vdd    := VDD
RAIL_NET_vss    := VSS
RAIL_SUPPLY_vdd := $(RAIL_VOLTAGE)
RAIL_SUPPLY_vss := 0

rail-maps: $(RAIL_MAP_DIR)/ir_vdd_bist.png $(RAIL_MAP_DIR)/ir_vss_bist.png

# The document's maps follow the main build only
ifeq ($(RESULTS_DIR),build/flow)
rail-maps: doc/images/ir_vdd_bist.png doc/images/ir_vss_bist.png
endif

$(RAIL_MAP_DIR)/ir_vdd_bist.png: $(SIGNOFF_RESULTS)/ir/VDD.voltage.csv
$(RAIL_MAP_DIR)/ir_vss_bist.png: $(SIGNOFF_RESULTS)/ir/VSS.voltage.csv
$(RAIL_MAP_DIR)/ir_%_bist.png: scripts/drop_map.py $(RAIL_DROP)/bist.drop.txt
	@mkdir -p $(@D)
	python3 scripts/drop_map.py --voltages $(SIGNOFF_RESULTS)/ir/$(RAIL_NET_$*).voltage.csv \
	  --macros $(RAIL_DROP)/macros.txt --sources $(RAIL_DROP)/$(RAIL_NET_$*).sources \
	  --supply $(RAIL_SUPPLY_$*) --nominal $(RAIL_VOLTAGE) \
	  --title "$(RAIL_NET_$*) drop at BIST, $(SIGNOFF_RUN) sign-off" --out $@

$(SIGNOFF_RESULTS)/ir/%.voltage.csv:
	@echo "rail_maps: FAIL no $@; run make signoff, or name a sign-off folder with SIGNOFF_RESULTS"; exit 1

doc/images/ir_%_bist.png: $(RAIL_MAP_DIR)/ir_%_bist.png
	@mkdir -p $(@D)
	cp $< $@
