# ----------------------------------------------------------------------------
# release_3_0_layout.mk   Release 3.0 layout, sign-off, checks and hand-off
# ----------------------------------------------------------------------------

# The stages are the flow's own, run with RELEASE=3.0, which reads
# flow/config_2_0.mk and then flow/config_3_0.mk, in build/flow_3_0
RELEASE_3_0_DIR      := $(BUILD)/flow_3_0
RELEASE_3_0_CONFIG   := signoff/tcon_top_3_0.toml
RELEASE_3_0_LINK     := signoff/tcon_top_3_0_link.toml
RELEASE_3_0_REFRESH  := signoff/tcon_top_3_0_refresh.toml
RELEASE_3_0_SIGNOFF  ?= $(BUILD)/signoff_3_0
RELEASE_3_0_CHECKS   := $(BUILD)/checks_3_0
RELEASE_3_0_HANDOFF  := $(BUILD)/handoff_3_0
RELEASE_3_0_MAKE     := $(MAKE) --no-print-directory RELEASE=3.0 RESULTS_DIR=$(RELEASE_3_0_DIR)

# The sign-off's side runs start once synthesis and layout are built, and
# are given no prerequisites of their own (RELEASE_3_0_BUILT), so that no
# two of them write a stamp of the same stage at once
RELEASE_3_0_BUILT ?= release-3-0-synth release-3-0-layout

.PHONY: release-3-0-place release-3-0-layout release-3-0-equiv-final release-3-0-checks \
        release-3-0-clock-checks release-3-0-power release-3-0-signoff release-3-0-release \
        release-3-0-handoff release-3-0-pictures

# ============================================================================
# Layout
# ============================================================================

release-3-0-place: release-3-0-synth
	$(RELEASE_3_0_MAKE) place

release-3-0-layout: release-3-0-synth
	$(RELEASE_3_0_MAKE) eco gds

# Placed, routed and drop pictures, titled with the release, in doc/images;
# the drop maps are drawn from the hand-off's drop run
release-3-0-pictures: release-3-0-layout
	$(RELEASE_3_0_MAKE) picture routed-picture PICTURE_TITLE="Bainbridge-TCON release 3.0"
	$(MAKE) --no-print-directory rail-maps $(RELEASE_3_0_VARIABLES) SIGNOFF_RUN="release 3.0"
	cp $(RELEASE_3_0_DIR)/placed.png doc/images/placed_3_0.png
	cp $(RELEASE_3_0_DIR)/routed.png doc/images/routed_3_0.png
	cp $(BUILD)/power_handoff_3_0/maps/ir_vdd_bist.png doc/images/ir_vdd_bist_3_0.png
	cp $(BUILD)/power_handoff_3_0/maps/ir_vss_bist.png doc/images/ir_vss_bist_3_0.png

# ============================================================================
# Equivalence
# ============================================================================

# Every compare point of the final netlist against release 3.0's RTL. The
# layout copies each unit clock gate into taps of its own, so the registers
# behind a gate may take any of its copies.
release-3-0-equiv-final: $(RELEASE_3_0_BUILT)
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLONED_GATES=1 $(EQUIV_SCRIPT) tcon_top $(RELEASE_3_0_SYNTH)/files.f \
	  $(RELEASE_3_0_DIR)/6_final.odb $(RELEASE_3_0_SYNTH)/stages $(BUILD)/equiv_3_0 && \
	  echo "release-3-0-equiv-final: PASS $(RELEASE_3_0_DIR)/6_final.odb" || \
	  { echo "release-3-0-equiv-final: FAIL $(RELEASE_3_0_DIR)/6_final.odb"; exit 1; }

# ============================================================================
# The project's own checks
# ============================================================================

# Every check of make checks, each with its planted fault, on release 3.0's
# layout with its RTL, testbench and REVISION value. The scan check writes
# the netlist that the reset simulation reads, so it goes first; the clock
# tree check runs after sign-off, on its parasitics.
RELEASE_3_0_RTL   = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_3_0_SRC)/design.json"))["files"]))')
RELEASE_3_0_TB    = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_3_0_SRC)/design.json"))["bench"]["files"]))')
RELEASE_3_0_VARIABLES = RELEASE=3.0 RESULTS_DIR=$(RELEASE_3_0_DIR) CHECKS_BUILD=$(RELEASE_3_0_CHECKS) \
                        HANDOFF_DIR=$(RELEASE_3_0_HANDOFF) RAIL_BUILD=$(BUILD)/power_handoff_3_0 \
                        SIGNOFF_RESULTS=$(RELEASE_3_0_SIGNOFF) POWER_CONFIG=$(RELEASE_3_0_CONFIG) \
                        REVISION_RELEASE=3.0 RESET_NETLIST=$(RELEASE_3_0_CHECKS)/scan/tcon_top.v \
                        BENCH_METAL_DESIGN=$(RELEASE_3_0_SRC)/design.json \
                        CHECK_RTL="$(RELEASE_3_0_RTL)" BENCH_FILES="$(RELEASE_3_0_TB)"

RELEASE_3_0_CHECK_TARGETS = check-scan-shift check-scan-shift-bad check-scan-shift-gate-bad \
                            $(filter-out check-scan-shift check-scan-shift-bad check-clock-tree check-clock-tree-bad,$(CHECK_TARGETS))

release-3-0-checks: release-3-0-source $(RELEASE_3_0_BUILT)
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(RELEASE_3_0_CHECK_TARGETS)" $(RELEASE_3_0_VARIABLES)

RELEASE_3_0_SPEF := $(RELEASE_3_0_SIGNOFF)/parasitics/slow_1p08V_125C.spef

release-3-0-clock-checks: release-3-0-layout
	@[ -f $(RELEASE_3_0_SPEF) ] || \
	  { echo "clock_tree: FAIL no sign-off parasitics $(RELEASE_3_0_SPEF); run release 3.0's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory checks CHECK_TARGETS="check-clock-tree check-clock-tree-bad" $(RELEASE_3_0_VARIABLES) \
	  CHECKS_BUILD=$(RELEASE_3_0_CHECKS)_clock CLOCK_SPEF=$(RELEASE_3_0_SPEF)

# ============================================================================
# Power by workload
# ============================================================================

# Sign-off's power, drop and goals for the link workload and self-refresh,
# each in a run of its own, and the power of the three workloads by group
# and by unit from sign-off's instance tables
RELEASE_3_0_POWER := $(BUILD)/power_3_0
POWER_GROUPS      := python3 scripts/power_groups.py

release-3-0-power: release-3-0-source $(RELEASE_3_0_BUILT)
	@mkdir -p $(RELEASE_3_0_POWER)
	@status=0; \
	signoff run $(RELEASE_3_0_LINK) --only bench,placement,power,ir,goals -j 4 --out $(BUILD)/signoff_3_0_link \
	  > $(RELEASE_3_0_POWER)/link.log 2>&1 & link=$$!; \
	signoff run $(RELEASE_3_0_REFRESH) --only bench,placement,power,ir,goals -j 4 --out $(BUILD)/signoff_3_0_refresh \
	  > $(RELEASE_3_0_POWER)/refresh.log 2>&1 || status=1; \
	wait $$link || status=1; \
	for workload in link refresh; do \
	  echo "release-3-0-power: $$workload"; \
	  sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(RELEASE_3_0_POWER)/$$workload.log; \
	  $(POWER_GROUPS) $(BUILD)/signoff_3_0_$$workload/power/instances.tsv > $(RELEASE_3_0_POWER)/$$workload.txt || status=1; \
	  grep -E '^(core power|total power)' $(RELEASE_3_0_POWER)/$$workload.txt; \
	done; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# Release 3.0's whole sign-off at BIST, with the link and self-refresh
# variants, the equivalence of its final netlist, the project's own checks,
# the RTL checks of the gates, the unit benches and, on sign-off's
# parasitics, the clock tree check. Every step runs, and the target fails
# if any one does. The whole run writes its main figures to
# runs/signoff.csv under the configuration's own name (--record).
RELEASE_3_0_RTL_CHECKS := release-3-0-bench-lines release-3-0-bench-lines-bad release-3-0-unit-benches \
                          release-3-0-unit-panel-x-bad release-3-0-equiv-fifo release-3-0-equiv-fifo-bad \
                          release-3-0-gate-faults release-3-0-gate-share release-3-0-gate-share-bad

release-3-0-signoff: signoff-source .WAIT release-3-0-source release-3-0-synth release-3-0-layout
	@mkdir -p $(BUILD)/logs
	@echo "release-3-0-signoff: $$(cat $(SIGNOFF_SOURCE)), layout $(RELEASE_3_0_DIR)"
	@status=0; \
	$(MAKE) --no-print-directory release-3-0-equiv-final RELEASE_3_0_BUILT= > $(BUILD)/logs/release_3_0_equiv.log 2>&1 & equiv=$$!; \
	$(MAKE) --no-print-directory release-3-0-checks RELEASE_3_0_BUILT= > $(BUILD)/logs/release_3_0_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory $(RELEASE_3_0_RTL_CHECKS) > $(BUILD)/logs/release_3_0_rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory release-3-0-power RELEASE_3_0_BUILT= > $(BUILD)/logs/release_3_0_power.log 2>&1 & power=$$!; \
	signoff run $(RELEASE_3_0_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(RELEASE_3_0_SIGNOFF) \
	  > $(BUILD)/logs/release_3_0_signoff.log 2>&1 || status=1; \
	wait $$equiv || status=1; wait $$checks || status=1; wait $$rtl || status=1; wait $$power || status=1; \
	$(MAKE) --no-print-directory release-3-0-clock-checks > $(BUILD)/logs/release_3_0_clock_checks.log 2>&1 || status=1; \
	echo "release-3-0-signoff: release 3.0 on $(RELEASE_3_0_DIR)"; \
	sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(BUILD)/logs/release_3_0_signoff.log; \
	sed -n '/^release-3-0-power:/,$$p' $(BUILD)/logs/release_3_0_power.log | grep -v '^make'; \
	grep -E '^release-3-0-equiv-final:' $(BUILD)/logs/release_3_0_equiv.log; \
	cat $(RELEASE_3_0_CHECKS)/summary.txt; \
	sed 1d $(RELEASE_3_0_CHECKS)_clock/summary.txt; \
	grep -E '^(check|release-3-0-[a-z-]*|gate_share|bench_lines)[a-z_]*: ' $(BUILD)/logs/release_3_0_rtl.log; \
	echo "release-3-0-signoff: release 3.0 $$(grep -h '^SIGNOFF ' $(BUILD)/logs/release_3_0_signoff.log | cut -d' ' -f2)"; \
	exit $$status

# Release bars on release 3.0's layout, with nothing open
release-3-0-release: release-3-0-source release-3-0-synth release-3-0-layout
	signoff run $(RELEASE_3_0_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff_release_3_0

# ============================================================================
# Hand-off
# ============================================================================

# Release 1.1's views from release 3.0's layout, with the pad order, the
# drop per rail of both workloads, the spare cells and the scan chains
release-3-0-handoff: release-3-0-source release-3-0-layout
	$(MAKE) --no-print-directory handoff rail-drop pad-order $(RELEASE_3_0_VARIABLES)
	@{ echo "# Static drop per rail of release 3.0, from make rail-drop on $(RELEASE_3_0_DIR)"; \
	   cat $(BUILD)/power_handoff_3_0/drop/bist.drop.txt $(BUILD)/power_handoff_3_0/drop/workload.drop.txt; } \
	  > $(RELEASE_3_0_HANDOFF)/tcon_top_drop.txt
	@ls -l $(RELEASE_3_0_HANDOFF)

# ============================================================================
# Placed design in CI
# ============================================================================

# Release 3.0 through global placement, with the constraint and supply
# checks, the equivalence of the placed netlist, the early sign-off and the
# floorplan check at release 2.0's 70% utilization
RELEASE_3_0_CI := $(CI_BUILD)/release_3_0

.PHONY: release-3-0-ci release-3-0-ci-bench release-3-0-check-flow release-3-0-equiv-placed release-3-0-early \
        release-3-0-check-floorplan

release-3-0-ci: release-3-0-ci-bench release-3-0-bench-lines release-3-0-bench-lines-bad release-3-0-place \
                release-3-0-check-flow release-3-0-equiv-placed release-3-0-early release-3-0-check-floorplan

# Release 3.0's testbench on its RTL; coverage and mutants run in its
# sign-off
release-3-0-ci-bench: release-3-0-source
	signoff run $(RELEASE_3_0_CONFIG) --only lock,design,bench -j 4 --out $(RELEASE_3_0_CI)/bench

release-3-0-check-flow: release-3-0-place
	$(MAKE) --no-print-directory check-flow PLACED_DB=$(RELEASE_3_0_DIR)/placed.odb CI_BUILD=$(RELEASE_3_0_CI)

release-3-0-equiv-placed: release-3-0-place
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(RELEASE_3_0_SYNTH)/files.f $(RELEASE_3_0_DIR)/placed.odb \
	  $(RELEASE_3_0_SYNTH)/stages $(BUILD)/equiv_placed_3_0

release-3-0-early: release-3-0-place
	signoff run $(RELEASE_3_0_CONFIG) --early $(RELEASE_3_0_DIR)/placed.def --out $(RELEASE_3_0_CI)/early

release-3-0-check-floorplan: release-3-0-place
	@mkdir -p $(RELEASE_3_0_CI)
	CHECK_DATABASE=$(RELEASE_3_0_DIR)/placed.odb CHECK_NETLIST=$(RELEASE_3_0_SYNTH)/tcon_top.v CHECK_CONFIG=flow/config.mk \
	  CHECK_UTILIZATION=70 $(PNR_BATCH) -log $(RELEASE_3_0_CI)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep 'check_floorplan:' $(RELEASE_3_0_CI)/check_floorplan.log; exit 1; }
	@grep 'check_floorplan:' $(RELEASE_3_0_CI)/check_floorplan.log
