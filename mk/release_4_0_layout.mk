# ----------------------------------------------------------------------------
# release_4_0_layout.mk   Release 4.0 layout, sign-off, checks and hand-off
# ----------------------------------------------------------------------------

# The stages are the flow's own, run with RELEASE=4.0, which reads
# flow/config_2_0.mk, flow/config_3_0.mk and then flow/config_4_0.mk, in
# build/flow_4_0
RELEASE_4_0_DIR      := $(BUILD)/flow_4_0
RELEASE_4_0_CONFIG   := signoff/tcon_top_4_0.toml
RELEASE_4_0_LINK     := signoff/tcon_top_4_0_link.toml
RELEASE_4_0_REFRESH  := signoff/tcon_top_4_0_refresh.toml
RELEASE_4_0_SIGNOFF  ?= $(BUILD)/signoff_4_0
RELEASE_4_0_CHECKS   := $(BUILD)/checks_4_0
RELEASE_4_0_HANDOFF  := $(BUILD)/handoff_4_0
RELEASE_4_0_MAKE     := $(MAKE) --no-print-directory RELEASE=4.0 RESULTS_DIR=$(RELEASE_4_0_DIR)

# The netlist and sources that the layout is built from
RELEASE_4_0_NETLIST     := release-4-0-synth
RELEASE_4_0_NETLIST_DIR := $(RELEASE_4_0_SYNTH)
RELEASE_4_0_SOURCE      := release-4-0-source
RELEASE_4_0_SOURCE_DIR  := $(RELEASE_4_0_SRC)

# The sign-off's side runs start once synthesis and layout are built, with
# no prerequisites of their own
RELEASE_4_0_BUILT ?= $(RELEASE_4_0_NETLIST) release-4-0-layout

.PHONY: release-4-0-place release-4-0-cts release-4-0-layout release-4-0-channels release-4-0-equiv-final \
        release-4-0-checks release-4-0-clock-checks release-4-0-power release-4-0-signoff release-4-0-release \
        release-4-0-handoff release-4-0-pictures release-4-0-congestion-picture

# ============================================================================
# Layout
# ============================================================================

release-4-0-place: $(RELEASE_4_0_NETLIST)
	$(RELEASE_4_0_MAKE) place

release-4-0-cts: $(RELEASE_4_0_NETLIST)
	$(RELEASE_4_0_MAKE) cts

release-4-0-layout: $(RELEASE_4_0_NETLIST)
	$(RELEASE_4_0_MAKE) eco gds

# Nets across the table corridor's mouths and the corridor between the bank
# columns, against their tracks, on the clock tree database routed
# globally as the route stage does
RELEASE_4_0_CHANNELS := $(RELEASE_4_0_DIR)/channels
TABLE_2              := u_core.u_overdrive.g_table\[2\].u_table.g_512x32.u_macro
TABLE_1              := u_core.u_overdrive.g_table\[1\].u_table.g_512x32.u_macro
BANK_2               := u_core.u_frame_store.g_bank\[2\].u_bank.g_2048x64.u_macro
BANK_3               := u_core.u_frame_store.g_bank\[3\].u_bank.g_2048x64.u_macro
CHANNEL_GAPS         := table_2 $(TABLE_2) $(BANK_2) table_1 $(TABLE_1) $(BANK_2) banks $(BANK_2) $(BANK_3)

release-4-0-channels: release-4-0-cts
	@mkdir -p $(RELEASE_4_0_CHANNELS)
	$(RELEASE_4_0_MAKE) channels CHANNEL_OUT=$(RELEASE_4_0_CHANNELS) CHANNEL_GAPS='$(CHANNEL_GAPS)'

# Placed, routed and drop pictures, titled with the release, in doc/images;
# the drop maps are drawn from the hand-off's drop run
release-4-0-pictures: release-4-0-layout
	$(RELEASE_4_0_MAKE) picture routed-picture PICTURE_TITLE="Bainbridge-TCON release 4.0"
	$(MAKE) --no-print-directory rail-maps $(RELEASE_4_0_VARIABLES) SIGNOFF_RUN="release 4.0"
	cp $(RELEASE_4_0_DIR)/placed.png doc/images/placed_4_0.png
	cp $(RELEASE_4_0_DIR)/routed.png doc/images/routed_4_0.png
	cp $(BUILD)/power_handoff_4_0/maps/ir_vdd_bist.png doc/images/ir_vdd_bist_4_0.png
	cp $(BUILD)/power_handoff_4_0/maps/ir_vss_bist.png doc/images/ir_vss_bist_4_0.png

# Overflowed gcell edges of the route stage's global route over the macros
release-4-0-congestion-picture: release-4-0-layout
	$(RELEASE_4_0_MAKE) congestion-picture

# ============================================================================
# Equivalence
# ============================================================================

# Every compare point of the final netlist against the RTL, with the gate
# copies of the taps allowed
release-4-0-equiv-final: $(RELEASE_4_0_BUILT)
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLONED_GATES=1 $(EQUIV_SCRIPT) tcon_top $(RELEASE_4_0_NETLIST_DIR)/files.f \
	  $(RELEASE_4_0_DIR)/6_final.odb $(RELEASE_4_0_NETLIST_DIR)/stages $(BUILD)/equiv_4_0 && \
	  echo "release-4-0-equiv-final: PASS $(RELEASE_4_0_DIR)/6_final.odb" || \
	  { echo "release-4-0-equiv-final: FAIL $(RELEASE_4_0_DIR)/6_final.odb"; exit 1; }

# ============================================================================
# The project's own checks
# ============================================================================

RELEASE_4_0_RTL   = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_4_0_SOURCE_DIR)/design.json"))["files"]))')
RELEASE_4_0_TB    = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_4_0_SOURCE_DIR)/design.json"))["bench"]["files"]))')
RELEASE_4_0_VARIABLES = RELEASE=4.0 RESULTS_DIR=$(RELEASE_4_0_DIR) CHECKS_BUILD=$(RELEASE_4_0_CHECKS) \
                        HANDOFF_DIR=$(RELEASE_4_0_HANDOFF) RAIL_BUILD=$(BUILD)/power_handoff_4_0 \
                        SIGNOFF_RESULTS=$(RELEASE_4_0_SIGNOFF) POWER_CONFIG=$(RELEASE_4_0_CONFIG) \
                        REVISION_RELEASE=4.0 RESET_NETLIST=$(RELEASE_4_0_CHECKS)/scan/tcon_top.v \
                        BENCH_METAL_DESIGN=$(RELEASE_4_0_SOURCE_DIR)/design.json \
                        CHECK_RTL="$(RELEASE_4_0_RTL)" BENCH_FILES="$(RELEASE_4_0_TB)"

# Release 3.0's checks, and TopMetal2's space beside wide lines on the GDS
RELEASE_4_0_CHECK_TARGETS = $(RELEASE_3_0_CHECK_TARGETS) check-tm2-wide-space check-tm2-wide-space-bad

release-4-0-checks: $(RELEASE_4_0_SOURCE) $(RELEASE_4_0_BUILT)
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(RELEASE_4_0_CHECK_TARGETS)" $(RELEASE_4_0_VARIABLES)

RELEASE_4_0_SPEF := $(RELEASE_4_0_SIGNOFF)/parasitics/slow_1p08V_125C.spef

release-4-0-clock-checks: release-4-0-layout
	@[ -f $(RELEASE_4_0_SPEF) ] || \
	  { echo "clock_tree: FAIL no sign-off parasitics $(RELEASE_4_0_SPEF); run release 4.0's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory checks CHECK_TARGETS="check-clock-tree check-clock-tree-bad" $(RELEASE_4_0_VARIABLES) \
	  CHECKS_BUILD=$(RELEASE_4_0_CHECKS)_clock CLOCK_SPEF=$(RELEASE_4_0_SPEF)

# The scan enable pad, which every mode holds by case analysis, timed
# against the shift clock on sign-off's parasitics, one corner a session
RELEASE_4_0_SCAN_ENABLE := $(BUILD)/scan_enable_4_0
SCAN_ENABLE_LATE        := tests/cases/scan_enable

.PHONY: release-4-0-scan-enable release-4-0-scan-enable-bad

define scan_enable_timing
	@[ -d $(RELEASE_4_0_SIGNOFF)/parasitics ] || \
	  { echo "scan_enable: FAIL no sign-off parasitics in $(RELEASE_4_0_SIGNOFF); run release 4.0's sign-off first"; exit 1; }
	-$(MAKE) --no-print-directory flow-timing $(RELEASE_4_0_VARIABLES) FLOW_TIMING_DATABASE=$(RELEASE_4_0_DIR)/6_final.odb \
	  FLOW_TIMING_SPEF_DIR=$(RELEASE_4_0_SIGNOFF)/parasitics FLOW_TIMING_MODES=scan_enable FLOW_TIMING_SDC_DIR=$(2) \
	  FLOW_TIMING_EXTRA=scripts/scan_enable_timing.tcl FLOW_TIMING_BUILD=$(1) > $(1).log 2>&1
	@grep -h '^scan_enable: ' $(1)/scan_enable_*.log > $(1)/summary.txt || true
	@cat $(1)/summary.txt
endef

release-4-0-scan-enable: release-4-0-layout
	@mkdir -p $(RELEASE_4_0_SCAN_ENABLE)
	$(call scan_enable_timing,$(RELEASE_4_0_SCAN_ENABLE),constraints)
	@[ $$(grep -c '^scan_enable: PASS ' $(RELEASE_4_0_SCAN_ENABLE)/summary.txt) -eq 3 ] || \
	  { echo "scan_enable: FAIL scan_en is not met at every corner"; exit 1; }
	@echo "scan_enable: PASS scan_en met at the slow, typical and fast corners"

# The tester's scan enable moved to 39 ns after the edge: the slow corner
# must miss it
release-4-0-scan-enable-bad: release-4-0-layout
	@mkdir -p $(RELEASE_4_0_SCAN_ENABLE)_bad
	$(call scan_enable_timing,$(RELEASE_4_0_SCAN_ENABLE)_bad,$(SCAN_ENABLE_LATE))
	@grep -q '^scan_enable: FAIL slow' $(RELEASE_4_0_SCAN_ENABLE)_bad/summary.txt || \
	  { echo "check: FAIL the scan enable timing passed scan_en 39 ns after the edge"; exit 1; }
	@echo "check: PASS release-4-0-scan-enable fails with scan_en 39 ns after the edge"

# ============================================================================
# Power by workload
# ============================================================================

RELEASE_4_0_POWER := $(BUILD)/power_4_0

release-4-0-power: $(RELEASE_4_0_SOURCE) $(RELEASE_4_0_BUILT)
	@mkdir -p $(RELEASE_4_0_POWER)
	@status=0; \
	signoff run $(RELEASE_4_0_LINK) --only bench,placement,power,ir,goals -j 4 --out $(BUILD)/signoff_4_0_link \
	  > $(RELEASE_4_0_POWER)/link.log 2>&1 & link=$$!; \
	signoff run $(RELEASE_4_0_REFRESH) --only bench,placement,power,ir,goals -j 4 --out $(BUILD)/signoff_4_0_refresh \
	  > $(RELEASE_4_0_POWER)/refresh.log 2>&1 || status=1; \
	wait $$link || status=1; \
	for workload in link refresh; do \
	  echo "release-4-0-power: $$workload"; \
	  sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(RELEASE_4_0_POWER)/$$workload.log; \
	  $(POWER_GROUPS) $(BUILD)/signoff_4_0_$$workload/power/instances.tsv > $(RELEASE_4_0_POWER)/$$workload.txt || status=1; \
	  grep -E '^(core power|total power)' $(RELEASE_4_0_POWER)/$$workload.txt; \
	done; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off at BIST, with the link and self-refresh variants, the
# equivalence of the final netlist, the project's own checks and, on
# sign-off's parasitics, the clock tree check and the scan enable timing.
# Every step runs, and the target fails if any one does.
release-4-0-signoff: signoff-source .WAIT $(RELEASE_4_0_SOURCE) $(RELEASE_4_0_NETLIST) release-4-0-layout
	@mkdir -p $(BUILD)/logs
	@echo "release-4-0-signoff: $$(cat $(SIGNOFF_SOURCE)), layout $(RELEASE_4_0_DIR)"
	@status=0; \
	$(MAKE) --no-print-directory release-4-0-equiv-final RELEASE_4_0_BUILT= > $(BUILD)/logs/release_4_0_equiv.log 2>&1 & equiv=$$!; \
	$(MAKE) --no-print-directory release-4-0-checks RELEASE_4_0_BUILT= > $(BUILD)/logs/release_4_0_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory release-4-0-power RELEASE_4_0_BUILT= > $(BUILD)/logs/release_4_0_power.log 2>&1 & power=$$!; \
	signoff run $(RELEASE_4_0_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(RELEASE_4_0_SIGNOFF) \
	  > $(BUILD)/logs/release_4_0_signoff.log 2>&1 || status=1; \
	wait $$equiv || status=1; wait $$checks || status=1; wait $$power || status=1; \
	$(MAKE) --no-print-directory release-4-0-clock-checks > $(BUILD)/logs/release_4_0_clock_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory release-4-0-scan-enable release-4-0-scan-enable-bad \
	  > $(BUILD)/logs/release_4_0_scan_enable.log 2>&1 || status=1; \
	echo "release-4-0-signoff: release 4.0 on $(RELEASE_4_0_DIR)"; \
	sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(BUILD)/logs/release_4_0_signoff.log; \
	sed -n '/^release-4-0-power:/,$$p' $(BUILD)/logs/release_4_0_power.log | grep -v '^make'; \
	grep -E '^release-4-0-equiv-final:' $(BUILD)/logs/release_4_0_equiv.log; \
	cat $(RELEASE_4_0_CHECKS)/summary.txt; \
	sed 1d $(RELEASE_4_0_CHECKS)_clock/summary.txt; \
	grep -E '^(scan_enable: [A-Z]|check: )' $(BUILD)/logs/release_4_0_scan_enable.log; \
	echo "release-4-0-signoff: release 4.0 $$(grep -h '^SIGNOFF ' $(BUILD)/logs/release_4_0_signoff.log | cut -d' ' -f2)"; \
	exit $$status

# Release bars on release 4.0's layout, with nothing open
release-4-0-release: $(RELEASE_4_0_SOURCE) $(RELEASE_4_0_NETLIST) release-4-0-layout
	signoff run $(RELEASE_4_0_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff_release_4_0

# ============================================================================
# Hand-off
# ============================================================================

release-4-0-handoff: $(RELEASE_4_0_SOURCE) release-4-0-layout
	$(MAKE) --no-print-directory handoff rail-drop pad-order $(RELEASE_4_0_VARIABLES) HANDOFF_MODES="func shift bist capture"
	@{ echo "# Static drop per rail of release 4.0, from make rail-drop on $(RELEASE_4_0_DIR)"; \
	   cat $(BUILD)/power_handoff_4_0/drop/bist.drop.txt $(BUILD)/power_handoff_4_0/drop/workload.drop.txt; } \
	  > $(RELEASE_4_0_HANDOFF)/tcon_top_drop.txt
	$(MAKE) --no-print-directory release-4-0-handoff-test
	@ls -l $(RELEASE_4_0_HANDOFF) $(RELEASE_4_0_HANDOFF)/test

# The production test's deliverables in the hand-off's folder test: both
# pattern sets as STIL, the coverage report by class and unit, the test time
# and the test procedure. The sets come from make release-4-0-patterns, must
# name the SHA-256 of the netlist that this layout gives, written here again
# from the final database, and their STIL must read without error.
RELEASE_4_0_TEST_NETLIST := $(BUILD)/handoff_4_0_test
HANDOFF_TEST             := python3 scripts/handoff_test.py

.PHONY: release-4-0-handoff-test release-4-0-handoff-test-bad

release-4-0-handoff-test: release-4-0-layout
	$(MAKE) --no-print-directory scan-netlist CHECK_DATABASE=$(RELEASE_4_0_DIR)/6_final.odb \
	  SCAN_BUILD=$(RELEASE_4_0_TEST_NETLIST)/netlist
	$(MAKE) --no-print-directory pattern-check-stil \
	  STIL="$(RELEASE_4_0_PATTERNS)/sets/stuck.stil $(RELEASE_4_0_PATTERNS)/sets/transition.stil"
	$(HANDOFF_TEST) $(RELEASE_4_0_PATTERNS)/sets $(RELEASE_4_0_TEST_NETLIST)/netlist/tcon_top.v doc/test_procedure.rst \
	  $(RELEASE_4_0_HANDOFF)/test

# Sets whose pattern files name another netlist: the hand-off must refuse
# them and copy nothing
release-4-0-handoff-test-bad: release-4-0-handoff-test
	@bad=$(RELEASE_4_0_TEST_NETLIST)/bad; rm -rf $$bad && mkdir -p $$bad/sets && \
	for file in stuck.stil transition.stil coverage.txt coverage_units.csv not_detected.csv transition.patterns; do \
	  cp $(RELEASE_4_0_PATTERNS)/sets/$$file $$bad/sets/; done && \
	sed '1,50 s/^\(netlist [^ ]* \)[0-9a-f]\{64\}$$/\1'"$$(printf '0%.0s' $$(seq 64))"'/' \
	  $(RELEASE_4_0_PATTERNS)/sets/stuck.patterns > $$bad/sets/stuck.patterns && \
	! cmp -s $$bad/sets/stuck.patterns $(RELEASE_4_0_PATTERNS)/sets/stuck.patterns || \
	  { echo "check: FAIL the planted pattern file names the same netlist"; exit 1; }; \
	if $(HANDOFF_TEST) $$bad/sets $(RELEASE_4_0_TEST_NETLIST)/netlist/tcon_top.v doc/test_procedure.rst $$bad/out \
	     > $$bad/run.log; then \
	  cat $$bad/run.log; echo "check: FAIL the hand-off took a stuck-at set made for another netlist"; exit 1; fi; \
	cat $$bad/run.log; \
	grep -q '^handoff_test: FAIL .*stuck.patterns was made for netlist 0\{64\}' $$bad/run.log || \
	  { echo "check: FAIL the hand-off failed, but not on the stuck-at set's netlist"; exit 1; }; \
	[ -z "$$(ls -A $$bad/out)" ] || { echo "check: FAIL the hand-off copied files from the refused sets"; exit 1; }
	@echo "check: PASS release-4-0-handoff-test refuses a set made for another netlist"

# ============================================================================
# Placed design in CI
# ============================================================================

# Release 4.0 through global placement, with the constraint and supply
# checks, the equivalence of the placed netlist, the early sign-off and the
# floorplan check at release 2.0's 70% utilization
RELEASE_4_0_CI := $(CI_BUILD)/release_4_0

.PHONY: release-4-0-ci release-4-0-check-flow release-4-0-equiv-placed release-4-0-early release-4-0-check-floorplan \
        release-4-0-ci-bench release-4-0-ci-patterns release-4-0-check-flow-bad

release-4-0-ci: release-4-0-ci-bench release-4-0-extra-bench release-4-0-extra-bench-unfixed release-4-0-extra-bench-earlier \
                release-4-0-bench-lines release-4-0-bench-lines-bad release-4-0-place \
                release-4-0-check-flow release-4-0-check-flow-bad release-4-0-equiv-placed release-4-0-early release-4-0-check-floorplan \
                dft-tests check-capture-patterns-bad release-4-0-ci-patterns

# Release 4.0's testbench on its RTL; coverage and mutants run in its
# sign-off
release-4-0-ci-bench: release-4-0-source
	signoff run $(RELEASE_4_0_CONFIG) --only lock,design,bench -j 4 --out $(RELEASE_4_0_CI)/bench

# A stuck-at set made on the placed netlist's chains, and eight of its
# patterns loaded, captured and compared in gate simulation
release-4-0-ci-patterns: release-4-0-place dft-build
	@mkdir -p $(RELEASE_4_0_CI)/patterns
	$(MAKE) --no-print-directory scan-netlist CHECK_DATABASE=$(RELEASE_4_0_DIR)/placed.odb SCAN_BUILD=$(RELEASE_4_0_CI)/scan
	$(DFT_ATPG) --netlist $(RELEASE_4_0_CI)/scan/tcon_top.v --out $(RELEASE_4_0_CI)/patterns --model stuck \
	  --threads $(DFT_THREADS) --seed 1 > $(RELEASE_4_0_CI)/patterns/atpg.log 2>&1 || \
	  { tail -n 5 $(RELEASE_4_0_CI)/patterns/atpg.log; echo "release-4-0-ci-patterns: FAIL pattern generation"; exit 1; }
	@grep -E '^stuck' $(RELEASE_4_0_CI)/patterns/coverage.txt | head -n 2
	$(MAKE) --no-print-directory pattern-check-short NETLIST=$(RELEASE_4_0_CI)/scan/tcon_top.v \
	  PATTERNS=$(RELEASE_4_0_CI)/patterns/stuck.patterns

# The observe registers have no clock in the functional constraints, so
# their pins pass there only if the capture mode's run times them
release-4-0-check-flow: release-4-0-place
	@mkdir -p $(RELEASE_4_0_CI)/capture && rm -f $(RELEASE_4_0_CI)/capture/flagged.txt
	-CHECK_DATABASE=$(RELEASE_4_0_DIR)/placed.odb CHECK_SDC=constraints/tcon_capture.sdc \
	  CHECK_REPORT_OUT=$(RELEASE_4_0_CI)/capture/flagged.txt \
	  $(PNR_BATCH) -log $(RELEASE_4_0_CI)/capture/check_flow.log scripts/check_flow.tcl > /dev/null
	@test -f $(RELEASE_4_0_CI)/capture/flagged.txt || \
	  { echo "check_flow: FAIL the capture mode's run wrote no report"; exit 1; }
	$(MAKE) --no-print-directory check-flow PLACED_DB=$(RELEASE_4_0_DIR)/placed.odb CI_BUILD=$(RELEASE_4_0_CI) \
	  CHECK_OTHER_REPORT=$(RELEASE_4_0_CI)/capture/flagged.txt

# With the functional run's own flagged pins added to the capture report,
# as if capture timed the observe registers no better, the check must fail
release-4-0-check-flow-bad: release-4-0-check-flow
	CHECK_DATABASE=$(RELEASE_4_0_DIR)/placed.odb CHECK_SDC=$(SYNTH_SDC) \
	  CHECK_REPORT_OUT=$(RELEASE_4_0_CI)/capture/func_flagged.txt CHECK_OTHER_REPORT=$(RELEASE_4_0_CI)/capture/flagged.txt \
	  $(PNR_BATCH) -log $(RELEASE_4_0_CI)/capture/check_flow_func.log scripts/check_flow.tcl > /dev/null
	cat $(RELEASE_4_0_CI)/capture/flagged.txt $(RELEASE_4_0_CI)/capture/func_flagged.txt > $(RELEASE_4_0_CI)/capture/bad.txt
	@if $(MAKE) --no-print-directory check-flow PLACED_DB=$(RELEASE_4_0_DIR)/placed.odb CI_BUILD=$(RELEASE_4_0_CI)/bad \
	     CHECK_OTHER_REPORT=$(RELEASE_4_0_CI)/capture/bad.txt > /dev/null 2>&1; then \
	  echo "check_flow: FAIL the check passed with the observe registers untimed in capture too"; exit 1; fi
	@grep -q 'check_flow: FAIL setup: .*observe_q' $(RELEASE_4_0_CI)/bad/check_flow.log || \
	  { echo "check_flow: FAIL the check failed, but not on the observe registers"; exit 1; }
	@echo "check_flow: PASS fails with the observe registers untimed in capture too"

release-4-0-equiv-placed: release-4-0-place
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(RELEASE_4_0_NETLIST_DIR)/files.f $(RELEASE_4_0_DIR)/placed.odb \
	  $(RELEASE_4_0_NETLIST_DIR)/stages $(BUILD)/equiv_placed_4_0

release-4-0-early: release-4-0-place
	signoff run $(RELEASE_4_0_CONFIG) --early $(RELEASE_4_0_DIR)/placed.def --out $(RELEASE_4_0_CI)/early

release-4-0-check-floorplan: release-4-0-place
	@mkdir -p $(RELEASE_4_0_CI)
	CHECK_DATABASE=$(RELEASE_4_0_DIR)/placed.odb CHECK_NETLIST=$(RELEASE_4_0_NETLIST_DIR)/tcon_top.v CHECK_CONFIG=flow/config.mk \
	  CHECK_UTILIZATION=70 $(PNR_BATCH) -log $(RELEASE_4_0_CI)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep 'check_floorplan:' $(RELEASE_4_0_CI)/check_floorplan.log; exit 1; }
	@grep 'check_floorplan:' $(RELEASE_4_0_CI)/check_floorplan.log

# ============================================================================
# Production test patterns and their independent check
# ============================================================================

# Both sets on the final netlist, written from the routed database, and the
# checks of verification section 12 on them, each set in a run folder of
# its own
RELEASE_4_0_PATTERNS := $(BUILD)/patterns_4_0
RELEASE_4_0_NETLIST_FINAL := $(RELEASE_4_0_PATTERNS)/netlist/tcon_top.v

.PHONY: release-4-0-patterns release-4-0-pattern-checks

release-4-0-patterns: release-4-0-layout dft-build
	$(MAKE) --no-print-directory scan-netlist CHECK_DATABASE=$(RELEASE_4_0_DIR)/6_final.odb SCAN_BUILD=$(RELEASE_4_0_PATTERNS)/netlist
	$(MAKE) --no-print-directory dft-atpg NETLIST=$(RELEASE_4_0_NETLIST_FINAL) OUT=$(RELEASE_4_0_PATTERNS)/sets

release-4-0-pattern-checks:
	@status=0; \
	for set in stuck transition; do \
	  for check in parallel serial; do \
	    $(MAKE) --no-print-directory pattern-check-$$check NETLIST=$(RELEASE_4_0_NETLIST_FINAL) \
	      PATTERNS=$(RELEASE_4_0_PATTERNS)/sets/$$set.patterns PATTERN_RUN=release_4_0_$$set || status=1; \
	  done; \
	  $(MAKE) --no-print-directory pattern-check-faults NETLIST=$(RELEASE_4_0_NETLIST_FINAL) \
	    PATTERNS=$(RELEASE_4_0_PATTERNS)/sets/$$set.patterns FAULTS=$(RELEASE_4_0_PATTERNS)/sets/detected.csv \
	    PATTERN_RUN=release_4_0_$$set || status=1; \
	  $(MAKE) --no-print-directory pattern-check-untestable NETLIST=$(RELEASE_4_0_NETLIST_FINAL) \
	    PATTERNS=$(RELEASE_4_0_PATTERNS)/sets/$$set.patterns FAULTS=$(RELEASE_4_0_PATTERNS)/sets/untestable.csv \
	    PATTERN_RUN=release_4_0_$$set || status=1; \
	done; \
	$(MAKE) --no-print-directory check-capture-patterns CAPTURE_PATTERNS=$(RELEASE_4_0_PATTERNS)/sets/transition.patterns || status=1; \
	$(MAKE) --no-print-directory pattern-check-stil pattern-check-stil-bad \
	  STIL="$(RELEASE_4_0_PATTERNS)/sets/stuck.stil $(RELEASE_4_0_PATTERNS)/sets/transition.stil" || status=1; \
	exit $$status
