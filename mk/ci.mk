# ----------------------------------------------------------------------------
# ci.mk   Synthesis, equivalence, early sign-off and CI targets
# ----------------------------------------------------------------------------

CI_BUILD     := $(BUILD)/ci
SIGNOFF_TOP  := signoff/tcon_top.toml

.PHONY: ci ci-bench synth equiv equiv-final early check-flow check-flow-faults \
        check-floorplan check-floorplan-bad

ci: ci-bench eco-source ci-eco-bench unit-bist-faults unit-bist-faults-inert synth place check-flow check-flow-faults \
    equiv early check-floorplan check-floorplan-bad check-pad-order check-pad-order-bad check-tm2-wide-space-bad \
    derivative-source derivative-bench-lines derivative-bench-lines-bad derivative-ci release-4-0-ci
	@echo "ci: PASS"

# ============================================================================
# Bench, coverage and mutants on the RTL
# ============================================================================

ci-bench:
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench

# The release 1.2 copy's bench; its coverage and mutants run in make
# eco-bench and in the change's sign-off, outside CI's time
.PHONY: ci-eco-bench
ci-eco-bench: eco-source
	$(MAKE) --no-print-directory eco-bench ECO_BENCH_CHECKS=lock,design,bench

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_BUILD := $(BUILD)/synth
SYNTH_SDC   := constraints/tcon_func.sdc

# Units kept as modules, so that the cell count goes by unit. The clock and
# reset unit and the BIST controller stay flat, because the constraints name
# pins inside them.
SYNTH_UNITS := link_rx link_fifo frame_control pixel_unpack frame_encoder frame_decoder \
               frame_store overdrive dimming panel spi_slave reg_file

synth: $(SYNTH_BUILD)/tcon_top.v

# Sources, include folders and defines as design.json gives them
$(SYNTH_BUILD)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  defines = d.get("defines") or []; \
	  defines = [k if v is None else f"{k}={v}" for k, v in defines.items()] if isinstance(defines, dict) else defines; \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + x for x in defines] + d["files"]))' > $@

$(SYNTH_BUILD)/tcon_top.v: $(SYNTH_BUILD)/files.f $(SYNTH_SCRIPT) $(SYNTH_SDC) \
                           $(wildcard rtl/*.sv rtl/cells/*.sv)
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -files $< -sdc $(SYNTH_SDC) -out $(SYNTH_BUILD) \
	  -threads $(SYNTH_THREADS) -keep "$(SYNTH_UNITS)" > $(SYNTH_BUILD)/synth.log 2>&1 || \
	  { tail -n 40 $(SYNTH_BUILD)/synth.log; rm -f $@; exit 1; }
	@grep -E '$(SYNTH_SDC_FAILED)' $(SYNTH_BUILD)/synth.log > $(SYNTH_BUILD)/sdc_failures.txt || true
	@if [ -s $(SYNTH_BUILD)/sdc_failures.txt ]; then \
	  cat $(SYNTH_BUILD)/sdc_failures.txt; echo "synth: a constraint failed or names nothing"; rm -f $@; exit 1; fi
	@cat $(SYNTH_BUILD)/units.txt

# ============================================================================
# Placed design: constraints, macros and supplies
# ============================================================================

PLACED_DB   = $(RESULTS_DIR)/placed.odb
PLACED_DEF  = $(RESULTS_DIR)/placed.def

# Planted faults and the item under which each must fail
FLOW_FAULTS := unconstrained_endpoint:setup unmatched_constraint:unmatched \
               illegal_macro:macro unconnected_supply:supply

check-flow:
	@mkdir -p $(CI_BUILD)
	CHECK_DATABASE=$(PLACED_DB) CHECK_SDC=$(SYNTH_SDC) CHECK_OTHER_REPORT=$(CHECK_OTHER_REPORT) \
	  $(PNR_BATCH) -log $(CI_BUILD)/check_flow.log scripts/check_flow.tcl > /dev/null || \
	  { grep 'check_flow:' $(CI_BUILD)/check_flow.log; exit 1; }
	@grep 'check_flow: PASS' $(CI_BUILD)/check_flow.log

# Each planted fault must fail the check, under its own item
check-flow-faults:
	@mkdir -p $(CI_BUILD)
	@for entry in $(FLOW_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry##*:}; \
	  if CHECK_DATABASE=$(PLACED_DB) CHECK_SDC=$(SYNTH_SDC) CHECK_FAULT=tests/cases/flow_faults/$$fault.tcl \
	     $(PNR_BATCH) -log $(CI_BUILD)/check_flow_$$fault.log scripts/check_flow.tcl > /dev/null; then \
	    echo "check-flow-faults: $$fault passed the check"; exit 1; fi; \
	  grep -q "check_flow: FAIL $$item:" $(CI_BUILD)/check_flow_$$fault.log || \
	    { echo "check-flow-faults: $$fault failed, but not as $$item"; exit 1; }; \
	  echo "check-flow-faults: $$fault fails as $$item"; \
	done

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================

equiv: $(SYNTH_BUILD)/tcon_top.v
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(SYNTH_BUILD)/files.f $(PLACED_DB) \
	  $(SYNTH_BUILD)/stages $(BUILD)/equiv

# ============================================================================
# Equivalence of the final netlist with the RTL
# ============================================================================

# The routed database after its ECO stage, fill and antenna diodes dropped
# as cells without logic; only a proof of every compare point passes
EQUIV_FINAL_DB := $(RESULTS_DIR)/6_final.odb

equiv-final: $(SYNTH_BUILD)/tcon_top.v
	@[ -f $(EQUIV_FINAL_DB) ] || { echo "equiv-final: FAIL no database $(EQUIV_FINAL_DB)"; exit 1; }
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) tcon_top $(SYNTH_BUILD)/files.f $(EQUIV_FINAL_DB) \
	  $(SYNTH_BUILD)/stages $(BUILD)/equiv_final && echo "equiv-final: PASS $(EQUIV_FINAL_DB)" || \
	  { echo "equiv-final: FAIL $(EQUIV_FINAL_DB)"; exit 1; }

# ============================================================================
# Early sign-off of the placed design
# ============================================================================

early:
	signoff run $(SIGNOFF_TOP) --early $(PLACED_DEF) --out $(CI_BUILD)/early

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan:
	@mkdir -p $(CI_BUILD)
	CHECK_DATABASE=$(PLACED_DB) CHECK_NETLIST=$(SYNTH_BUILD)/tcon_top.v CHECK_CONFIG=flow/config.mk \
	  $(PNR_BATCH) -log $(CI_BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep 'check_floorplan:' $(CI_BUILD)/check_floorplan.log; exit 1; }
	@grep 'check_floorplan:' $(CI_BUILD)/check_floorplan.log

# The planted floorplan must fail on its turned macro, the buffer in its
# halo, its misplaced pad and its routing layers
FLOORPLAN_BAD := tests/cases/floorplan

check-floorplan-bad:
	@mkdir -p $(CI_BUILD)
	@if CHECK_DATABASE=$(FLOORPLAN_BAD)/bad_floorplan.def CHECK_NETLIST=$(FLOORPLAN_BAD)/bad_netlist.v \
	    CHECK_CONFIG=$(FLOORPLAN_BAD)/bad_config.mk \
	    $(PNR_BATCH) -log $(CI_BUILD)/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-bad: the planted floorplan passed"; exit 1; fi
	@for item in orientation keepout pads layers; do \
	  grep -q "check_floorplan: FAIL $$item:" $(CI_BUILD)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: no $$item fault found"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the planted floorplan fails on orientation, keepout, pads and layers"
