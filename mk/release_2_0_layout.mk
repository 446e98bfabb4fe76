# ----------------------------------------------------------------------------
# release_2_0_layout.mk   Release 2.0 layout, sign-off, checks and hand-off
# ----------------------------------------------------------------------------

# The derivative's layout is the flow's stages run with RELEASE=2.0, which
# reads flow/config_2_0.mk over release 1.1's settings and puts the layout
# in build/flow_2_0
DERIVATIVE_DIR        := $(BUILD)/flow_2_0
DERIVATIVE_LINK       := signoff/tcon_top_2_0_link.toml
DERIVATIVE_SIGNOFF    ?= $(BUILD)/signoff_2_0
DERIVATIVE_LINK_OUT   ?= $(BUILD)/signoff_2_0_link
DERIVATIVE_CHECKS     := $(BUILD)/checks_2_0
DERIVATIVE_HANDOFF    := $(BUILD)/handoff_2_0
DERIVATIVE_MAKE       := $(MAKE) --no-print-directory RELEASE=2.0 RESULTS_DIR=$(DERIVATIVE_DIR)

.PHONY: derivative-place derivative-layout derivative-equiv derivative-checks derivative-signoff \
        derivative-release derivative-handoff derivative-pictures derivative-link-drop

# ============================================================================
# Layout
# ============================================================================

derivative-place: derivative-source
	$(DERIVATIVE_MAKE) place

derivative-layout: derivative-source
	$(DERIVATIVE_MAKE) eco gds

# Placed, routed and drop pictures of the derivative, kept in doc/images;
# the drop maps are drawn from its sign-off run
derivative-pictures: derivative-layout
	$(DERIVATIVE_MAKE) picture routed-picture
	$(MAKE) --no-print-directory rail-maps $(DERIVATIVE_VARIABLES)
	cp $(DERIVATIVE_DIR)/placed.png doc/images/placed_2_0.png
	cp $(DERIVATIVE_DIR)/routed.png doc/images/routed_2_0.png
	cp $(BUILD)/power_handoff_2_0/maps/ir_vdd_bist.png doc/images/ir_vdd_bist_2_0.png
	cp $(BUILD)/power_handoff_2_0/maps/ir_vss_bist.png doc/images/ir_vss_bist_2_0.png

# ============================================================================
# Equivalence
# ============================================================================

# Every compare point of the final netlist against the derivative's RTL
derivative-equiv: derivative-synth derivative-layout
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(DERIVATIVE_SYNTH)/files.f $(DERIVATIVE_DIR)/6_final.odb \
	  $(DERIVATIVE_SYNTH)/stages $(BUILD)/equiv_2_0 && echo "derivative-equiv: PASS $(DERIVATIVE_DIR)/6_final.odb" || \
	  { echo "derivative-equiv: FAIL $(DERIVATIVE_DIR)/6_final.odb"; exit 1; }

# ============================================================================
# The project's own checks
# ============================================================================

# Every check of make checks, each with its planted fault, on the
# derivative's layout with its RTL, testbench and REVISION value. The reset
# simulation takes the final layout's netlist, which the scan check writes.
DERIVATIVE_RTL   = $$(python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_SRC)/design.json"))["files"]))')
DERIVATIVE_BENCH = $$(python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_SRC)/design.json"))["bench"]["files"]))')
DERIVATIVE_VARIABLES = RELEASE=2.0 RESULTS_DIR=$(DERIVATIVE_DIR) CHECKS_BUILD=$(DERIVATIVE_CHECKS) \
                       HANDOFF_DIR=$(DERIVATIVE_HANDOFF) RAIL_BUILD=$(BUILD)/power_handoff_2_0 \
                       SIGNOFF_RESULTS=$(DERIVATIVE_SIGNOFF) POWER_CONFIG=$(DERIVATIVE_CONFIG) \
                       REVISION_RELEASE=2.0 RESET_NETLIST=$(DERIVATIVE_CHECKS)/scan/tcon_top.v \
                       BENCH_METAL_DESIGN=$(DERIVATIVE_SRC)/design.json \
                       CHECK_RTL="$(DERIVATIVE_RTL)" BENCH_FILES="$(DERIVATIVE_BENCH)"

# The scan check writes the netlist that the reset simulation reads, so it
# goes first. The clock tree check runs on its own, after sign-off.
DERIVATIVE_CHECK_TARGETS = check-scan-shift check-scan-shift-bad \
                           $(filter-out check-scan-shift check-scan-shift-bad check-clock-tree check-clock-tree-bad,$(CHECK_TARGETS))

derivative-checks: derivative-source derivative-layout
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(DERIVATIVE_CHECK_TARGETS)" $(DERIVATIVE_VARIABLES)

# The clock tree check reads sign-off's parasitics of the slow corner. With
# the layout tool's own extraction it gave the derivative's core clock skew
# as 0.63 ns, where sign-off's parasitics of the same layout give 0.56 ns
# (R32), the kind of difference that R22 found on the core_clk pad net.
DERIVATIVE_SPEF := $(DERIVATIVE_SIGNOFF)/parasitics/slow_1p08V_125C.spef

.PHONY: derivative-clock-checks
derivative-clock-checks: derivative-layout
	@[ -f $(DERIVATIVE_SPEF) ] || \
	  { echo "clock_tree: FAIL no sign-off parasitics $(DERIVATIVE_SPEF); run the derivative's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory checks CHECK_TARGETS="check-clock-tree check-clock-tree-bad" $(DERIVATIVE_VARIABLES) \
	  CHECKS_BUILD=$(DERIVATIVE_CHECKS)_clock CLOCK_SPEF=$(DERIVATIVE_SPEF)

# ============================================================================
# Sign-off
# ============================================================================

# The derivative's whole sign-off, with the equivalence of its final netlist
# and the project's own checks beside it, and the power and drop of the
# link workload from a second run of sign-off's power checks. Every step
# runs, and the target fails if any one does. The whole run writes its main
# figures to runs/signoff.csv under the configuration's own name (--record).
derivative-signoff: signoff-source .WAIT derivative-source derivative-synth derivative-layout
	@mkdir -p $(BUILD)/logs
	@echo "derivative-signoff: $$(cat $(SIGNOFF_SOURCE)), layout $(DERIVATIVE_DIR)"
	@status=0; \
	$(MAKE) --no-print-directory derivative-equiv > $(BUILD)/logs/derivative_equiv.log 2>&1 & equiv=$$!; \
	$(MAKE) --no-print-directory derivative-checks > $(BUILD)/logs/derivative_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory derivative-unit-benches derivative-unit-spi-regs-bad derivative-unit-panel-bad \
	  > $(BUILD)/logs/derivative_units.log 2>&1 & units=$$!; \
	signoff run $(DERIVATIVE_LINK) --only power,ir -j 4 --out $(DERIVATIVE_LINK_OUT) \
	  > $(BUILD)/logs/derivative_link.log 2>&1 & link=$$!; \
	signoff run $(DERIVATIVE_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(DERIVATIVE_SIGNOFF) \
	  > $(BUILD)/logs/derivative_signoff.log 2>&1 || status=1; \
	wait $$equiv || status=1; wait $$checks || status=1; wait $$units || status=1; wait $$link || status=1; \
	$(MAKE) --no-print-directory derivative-clock-checks > $(BUILD)/logs/derivative_clock_checks.log 2>&1 || status=1; \
	echo "derivative-signoff: release 2.0 on $(DERIVATIVE_DIR)"; \
	sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(BUILD)/logs/derivative_signoff.log; \
	echo "derivative-signoff: link workload"; \
	sed -n '/^ *\(PASS\|FAIL\) *\(power\|ir\) /p; /^SIGNOFF /p' $(BUILD)/logs/derivative_link.log; \
	grep -E '^derivative-equiv:' $(BUILD)/logs/derivative_equiv.log; \
	cat $(DERIVATIVE_CHECKS)/summary.txt; \
	sed 1d $(DERIVATIVE_CHECKS)_clock/summary.txt; \
	grep -E '^(check|derivative-unit[a-z-]*): ' $(BUILD)/logs/derivative_units.log; \
	echo "derivative-signoff: release 2.0 $$(grep -h '^SIGNOFF ' $(BUILD)/logs/derivative_signoff.log | cut -d' ' -f2)"; \
	exit $$status

# Release bars on the derivative's layout, with nothing open
derivative-release: derivative-source derivative-synth derivative-layout
	signoff run $(DERIVATIVE_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff_release_2_0

# ============================================================================
# Hand-off
# ============================================================================

# Release 1.1's views from the derivative's layout, with the pad order at
# the new pad places, the drop per rail of both workloads, the spare cells
# and the scan chains
derivative-handoff: derivative-source derivative-layout
	$(MAKE) --no-print-directory handoff rail-drop pad-order $(DERIVATIVE_VARIABLES)
	@{ echo "# Static drop per rail of release 2.0, from make rail-drop on $(DERIVATIVE_DIR)"; \
	   cat $(BUILD)/power_handoff_2_0/drop/bist.drop.txt $(BUILD)/power_handoff_2_0/drop/workload.drop.txt; } \
	  > $(DERIVATIVE_HANDOFF)/tcon_top_drop.txt
	@ls -l $(DERIVATIVE_HANDOFF)

# ============================================================================
# Placed design in CI
# ============================================================================

# The derivative through global placement, with the constraint and supply
# checks, the equivalence of the placed netlist, the early sign-off and the
# floorplan check at its 70% utilization
DERIVATIVE_CI := $(CI_BUILD)/derivative

.PHONY: derivative-ci derivative-bench derivative-check-flow derivative-equiv-placed derivative-early \
        derivative-check-floorplan

derivative-ci: derivative-bench derivative-place derivative-check-flow derivative-equiv-placed derivative-early \
               derivative-check-floorplan

# The derivative's testbench on its RTL; coverage and mutants run in its
# sign-off
derivative-bench: derivative-source
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench -j 4 --out $(DERIVATIVE_BUILD)/bench

derivative-check-flow: derivative-place
	$(MAKE) --no-print-directory check-flow PLACED_DB=$(DERIVATIVE_DIR)/placed.odb CI_BUILD=$(DERIVATIVE_CI)

derivative-equiv-placed: derivative-place
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(DERIVATIVE_SYNTH)/files.f $(DERIVATIVE_DIR)/placed.odb \
	  $(DERIVATIVE_SYNTH)/stages $(BUILD)/equiv_placed_2_0

derivative-early: derivative-place
	signoff run $(DERIVATIVE_CONFIG) --early $(DERIVATIVE_DIR)/placed.def --out $(DERIVATIVE_CI)/early

derivative-check-floorplan: derivative-place
	@mkdir -p $(DERIVATIVE_CI)
	CHECK_DATABASE=$(DERIVATIVE_DIR)/placed.odb CHECK_NETLIST=$(DERIVATIVE_SYNTH)/tcon_top.v CHECK_CONFIG=flow/config.mk \
	  CHECK_UTILIZATION=70 $(PNR_BATCH) -log $(DERIVATIVE_CI)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep 'check_floorplan:' $(DERIVATIVE_CI)/check_floorplan.log; exit 1; }
	@grep 'check_floorplan:' $(DERIVATIVE_CI)/check_floorplan.log
