# ----------------------------------------------------------------------------
# bist.mk   Memory BIST unit testbench with injected SRAM faults
# ----------------------------------------------------------------------------

BIST_FAULTS_BUILD := $(BUILD)/bist_faults
BIST_FAULTS_SEED  ?= 1

# Another BIST controller can be given to run the bench against a mutant
BIST_FAULTS_MBIST ?= rtl/mbist.sv
BIST_FAULTS_LOG   ?= $(BIST_FAULTS_BUILD)/bist_faults.log

# The core as design.json lists it, without the pad ring. The bench's own
# fault model stands in for the kit's SRAM models.
BIST_FAULTS_RTL = $(subst rtl/mbist.sv,$(BIST_FAULTS_MBIST),$(filter-out rtl/tcon_top.sv,\
                  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

BIST_FAULTS_SOURCES = -DFUNCTIONAL \
                      -v $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      -v $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      tests/unit/bist_fault_sram.sv \
                      $(BIST_FAULTS_RTL) \
                      tb/tcon_spi_master.sv \
                      tests/unit/bist_faults_tb.sv

# A run passes when its last line, apart from the simulator's own reports, is BENCH PASS
BIST_FAULTS_VERDICT = grep -v -e '^\s*$$' -e '^$(SIM_REPORT_PREFIX)' $(1) | tail -n 1 | grep -q '^BENCH PASS$$' && \
                      ! grep -q 'BENCH FAIL' $(1)

.PHONY: unit-bist-faults unit-bist-faults-inert

unit-bist-faults:
	@mkdir -p $(dir $(BIST_FAULTS_LOG))
	$(SIM) $(SIM_FLAGS) --seed $(BIST_FAULTS_SEED) $(BIST_FAULTS_SOURCES) --top bist_faults_tb \
	  > $(BIST_FAULTS_LOG) 2>&1 || { grep -E 'ERROR|MISS|BENCH' $(BIST_FAULTS_LOG) | tail -n 40; exit 1; }
	@grep -E '^[0-9]+ runs|BENCH' $(BIST_FAULTS_LOG)
	@$(call BIST_FAULTS_VERDICT,$(BIST_FAULTS_LOG)) || { echo "bist_faults_tb: no BENCH PASS"; exit 1; }

# With the fault model made inert, every run that expects a fault must be a
# miss and every run that expects none must pass, so the bench fails.
BIST_FAULTS_INERT_LOG := $(BIST_FAULTS_BUILD)/bist_faults_inert.log

unit-bist-faults-inert:
	@mkdir -p $(BIST_FAULTS_BUILD)
	@if $(SIM) $(SIM_FLAGS) --seed $(BIST_FAULTS_SEED) $(BIST_FAULTS_SOURCES) --top bist_faults_tb \
	    +bist_fault_inert > $(BIST_FAULTS_INERT_LOG) 2>&1; then \
	  echo "unit-bist-faults-inert: the bench passed with no fault injected"; exit 1; fi
	@awk '/^  .*BIST_FAIL/ { runs++; if (($$0 ~ /expected 000 /) != ($$0 ~ / ok$$/)) wrong++ } \
	  END { printf "unit-bist-faults-inert: %d runs, %d not as expected\n", runs, wrong; exit (runs < 2 || wrong > 0) }' \
	  $(BIST_FAULTS_INERT_LOG)
	@grep -E '^[0-9]+ runs|BENCH FAIL' $(BIST_FAULTS_INERT_LOG)
