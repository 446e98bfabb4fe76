# ----------------------------------------------------------------------------
# test_power.mk   Shift and capture power of the scan patterns
# ----------------------------------------------------------------------------

# TEST_POWER_PATTERNS is a transition pattern file of the pattern generator.
# TEST_POWER_NETLIST is the final netlist that it was made for, by default
# the one written from release 4.0's layout; the two must match by hash.
TEST_POWER          ?= $(BUILD)/test_power
TEST_POWER_PATTERNS ?=
TEST_POWER_NETLIST  ?= $(TEST_POWER)/tcon_top.v
TEST_POWER_DATABASE := $(RELEASE_4_0_DIR)/6_final.odb
TEST_POWER_SHIFT    := signoff/tcon_top_4_0_shift.toml
TEST_POWER_CAPTURE  := signoff/tcon_top_4_0_capture.toml
TEST_POWER_BAD      := $(TEST_POWER)/bad
TEST_POWER_REPLAY   := tests/checks/scan_replay_tb.sv
TEST_POWER_WINDOW   := tests/checks/scan_window_tb.sv
TEST_POWER_FLIP     := tests/cases/scan_workload/flip_unload.awk

.PHONY: release-4-0-test-power test-power-vectors test-power-design test-power-replay test-power-replay-bad \
        test-power-own

# ============================================================================
# Netlist and pad vectors
# ============================================================================

$(TEST_POWER)/tcon_top.v: $(TEST_POWER_DATABASE)
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ NETLIST_REMOVE_CELLS="$(IO_BONDPAD_NAME)" \
	  $(CHECK_TIMEOUT) $(PNR_BATCH) -log $(TEST_POWER)/write_netlist.log scripts/write_netlist.tcl > /dev/null || \
	  { rm -f $@; tail -n 5 $(TEST_POWER)/write_netlist.log; exit 1; }

# The replay holds the chosen patterns, and the bad replay the same ones
# with one expected bit of the unload in the shift window flipped
define test_power_vectors
	@mkdir -p $(2)
	python3 scripts/scan_workload.py --patterns $(1) --choice $(2)/choice.txt --vectors $(2)/scan.vec
endef

test-power-vectors: $(TEST_POWER_NETLIST)
	@[ -n "$(TEST_POWER_PATTERNS)" ] && [ -f "$(TEST_POWER_PATTERNS)" ] || \
	  { echo "test_power: FAIL no pattern file '$(TEST_POWER_PATTERNS)', set TEST_POWER_PATTERNS"; exit 1; }
	@expected=$$(awk '$$1 == "netlist" { print $$3; exit }' $(TEST_POWER_PATTERNS)); \
	actual=$$(sha256sum $(TEST_POWER_NETLIST) | cut -d' ' -f1); \
	[ "$$expected" = "$$actual" ] || \
	  { echo "test_power: FAIL $(TEST_POWER_PATTERNS) was made for netlist $$expected, $(TEST_POWER_NETLIST) is $$actual"; \
	    exit 1; }
	$(call test_power_vectors,$(TEST_POWER_PATTERNS),$(TEST_POWER))
	@grep -E '^(shift|capture|replay) ' $(TEST_POWER)/choice.txt

# The release 4.0 design with the replay as its testbench
test-power-design: $(RELEASE_4_0_SOURCE)
	@mkdir -p $(TEST_POWER)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"] = {"top": "scan_replay_tb", "files": ["$(TEST_POWER_REPLAY)"], "inc": [], "data": [sys.argv[2]], \
	                "seconds": 10, "timescale": "1ns/1ps", "plusargs": ["+test=scan +vectors=" + sys.argv[2]]}; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(RELEASE_4_0_SOURCE_DIR)/design.json $(TEST_POWER)/scan.vec $(TEST_POWER)/design.json

# ============================================================================
# Replay on the netlist
# ============================================================================

# $(1) vector folder; the run passes only on the testbench's BENCH PASS
test_power_replay = $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --seed 1 --top scan_replay_tb $(CHECK_KIT) \
                    $(TEST_POWER_NETLIST) $(TEST_POWER_REPLAY) +vectors=$(1)/scan.vec > $(1)/replay.log 2>&1

test-power-replay: test-power-vectors
	$(call test_power_replay,$(TEST_POWER))
	@grep -E '^(FIGURE|scan_replay:|BENCH)' $(TEST_POWER)/replay.log
	@grep -q '^BENCH PASS' $(TEST_POWER)/replay.log || { echo "test_power: FAIL the replay"; exit 1; }

test-power-replay-bad: test-power-vectors
	@mkdir -p $(TEST_POWER_BAD)
	awk -v pattern=$$(awk '$$1 == "shift" { print $$6 }' $(TEST_POWER)/choice.txt) -v chain=3 -f $(TEST_POWER_FLIP) \
	  $(TEST_POWER_PATTERNS) > $(TEST_POWER_BAD)/flipped.patterns
	$(call test_power_vectors,$(TEST_POWER_BAD)/flipped.patterns,$(TEST_POWER_BAD))
	@cmp -s $(TEST_POWER)/scan.vec $(TEST_POWER_BAD)/scan.vec && \
	  { echo "test_power: FAIL the flipped bit left the vectors unchanged"; exit 1; } || true
	-$(call test_power_replay,$(TEST_POWER_BAD))
	@grep -E '^(scan_replay:|BENCH)' $(TEST_POWER_BAD)/replay.log
	@grep -q '^BENCH FAIL 1 scan bits differ' $(TEST_POWER_BAD)/replay.log && \
	  grep -q '^scan_replay: cycle [0-9]* chain 3 unloads' $(TEST_POWER_BAD)/replay.log || \
	  { echo "test_power: FAIL the replay did not fail on the one flipped bit of chain 3"; exit 1; }
	@echo "check: PASS test-power-replay fails on a pattern file with one flipped expected bit"

# ============================================================================
# Own figures
# ============================================================================

# Power and drop per rail of each window by scripts/rail_drop.tcl, from a
# dump of the replay at the shift period of the test procedure. These are
# the project's own figures, beside sign-off's.
TEST_POWER_OWN := $(TEST_POWER)/own

test-power-own: test-power-replay
	@mkdir -p $(TEST_POWER_OWN)
	@status=0; pids=; for window in shift capture; do \
	  from=$$(awk -v name=$${window}_from_ns '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(TEST_POWER)/replay.log); \
	  to=$$(awk -v name=$${window}_to_ns '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(TEST_POWER)/replay.log); \
	  [ -n "$$from" ] && [ -n "$$to" ] || { echo "test_power: FAIL no $$window window in the replay"; exit 1; }; \
	  ( $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --seed 1 --top scan_window_tb $(CHECK_KIT) \
	      $(TEST_POWER_NETLIST) $(TEST_POWER_REPLAY) $(TEST_POWER_WINDOW) +vectors=$(TEST_POWER)/scan.vec \
	      +window_from_ns=$$from +window_to_ns=$$to +window_dump=$(TEST_POWER_OWN)/$$window.vcd \
	      > $(TEST_POWER_OWN)/$$window.sim.log 2>&1 && grep -q '^scan_window: PASS' $(TEST_POWER_OWN)/$$window.sim.log && \
	    RAIL_RUN=$$window RAIL_VCD=$(TEST_POWER_OWN)/$$window.vcd RAIL_SCOPE=scan_window_tb/bench/dut \
	      RAIL_OUT=$(TEST_POWER_OWN) RAIL_DATABASE=$(TEST_POWER_DATABASE) RAIL_SDC=constraints/tcon_$$window.sdc \
	      RAIL_LIB_FILES="$(TYP_LIB_FILES)" RAIL_VOLTAGE=1.2 RAIL_SCALES=1.00 RAIL_NETS="VDD VSS" \
	      TECH_LEF=$(TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(CHECK_TIMEOUT) $(PNR_BATCH) -threads 4 -log $(TEST_POWER_OWN)/$$window.log scripts/rail_drop.tcl > /dev/null && \
	    grep -q '^rail_drop: wrote' $(TEST_POWER_OWN)/$$window.log ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for window in shift capture; do \
	  grep -E '^scan_window: (from|FAIL)' $(TEST_POWER_OWN)/$$window.sim.log; \
	  grep -E '^rail_drop: (power .* (Pad|Total|core)|FAIL)' $(TEST_POWER_OWN)/$$window.log; \
	  cat $(TEST_POWER_OWN)/$$window.drop.txt 2>/dev/null || { echo "test_power: FAIL no own $$window drop"; status=1; }; \
	done; exit $$status

# ============================================================================
# Sign-off variants
# ============================================================================

# Each variant judges power and drop over its window and the goals; the
# placement gives the die area. The bench check is left out because the
# replay can pass only on a netlist with scan chains.
TEST_POWER_CHECKS := placement,power,ir,goals

test_power_signoff = signoff run $(1) --only $(TEST_POWER_CHECKS) -D test_power=$(TEST_POWER) -j 4 \
                     --out $(TEST_POWER)/signoff_$(2) > $(TEST_POWER)/signoff_$(2).log 2>&1

# The target's verdict is power, drop and the drop goal of each variant.
# The goal on link frame cycles has no figure in these runs, whose testbench
# is the replay, so sign-off's own verdict stays FAIL until the pending list
# covers that goal.
release-4-0-test-power: test-power-design test-power-replay test-power-replay-bad $(RELEASE_4_0_BUILT)
	@status=0; \
	$(call test_power_signoff,$(TEST_POWER_SHIFT),shift) & shift=$$!; \
	$(call test_power_signoff,$(TEST_POWER_CAPTURE),capture); \
	wait $$shift; \
	$(MAKE) --no-print-directory test-power-own > $(TEST_POWER)/own.log 2>&1 || status=1; \
	for variant in shift capture; do \
	  echo "release-4-0-test-power: $$variant"; \
	  sed -n '/^ *\(PASS\|FAIL\|ERROR\|N\/A\|OPEN\) /p; /^ *\(fail\|error\) /p; /^SIGNOFF /p' \
	    $(TEST_POWER)/signoff_$$variant.log; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["checks"]; \
	    [print("  %s: %s %s" % (item["name"], item["status"], item["text"])) for name in ("power", "ir") \
	     for item in c.get(name, {}).get("items", [])]; \
	    goal = [item for item in c.get("goals", {}).get("items", []) if item["name"] == "ir_drop_pct"]; \
	    ok = all(c.get(name, {}).get("status") == "pass" for name in ("power", "ir")) and \
	         bool(goal) and goal[0]["status"] == "pass"; \
	    print("  power and drop " + ("PASS" if ok else "FAIL")); sys.exit(0 if ok else 1)' \
	    $(TEST_POWER)/signoff_$$variant/report.json || status=1; \
	done; \
	echo "release-4-0-test-power: own figures"; sed -n '/^scan_window:/,$$p' $(TEST_POWER)/own.log | grep -v '^make'; \
	exit $$status
