# ----------------------------------------------------------------------------
# bench.mk   Top-level testbench runs and its reference cross-check
# ----------------------------------------------------------------------------

BENCH_BUILD := $(BUILD)/bench
BENCH_KIT   := $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
               $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(IHP)/sg13g2_io/verilog/sg13g2_io.v \
               $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Sources and runs as design.json gives them
BENCH_JSON  = python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))'
BENCH_RTL   = $(shell $(BENCH_JSON) 'd["files"]')
BENCH_TB    = $(shell $(BENCH_JSON) 'd["bench"]["files"]')
BENCH_RUNS  = $(shell $(BENCH_JSON) '[p.replace("+test=", "") for p in d["bench"]["plusargs"]]')
BENCH_TOP   = tcon_tb
BENCH_CLOCK = +period_ns=11.765

# A run passes when its last line, apart from the simulator's own reports, is BENCH PASS
BENCH_VERDICT = grep -v -e '^- ' -e '^$(SIM_REPORT_PREFIX)' $(1) | tail -n 1 | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $(1)

VERILATOR_FLAGS := --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                   -Wno-ZERODLY -Wno-ASSIGNIN

.PHONY: bench bench-verilator bench-ref

bench:
	@mkdir -p $(BENCH_BUILD)
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM) $(SIM_FLAGS) -DFUNCTIONAL --top $(BENCH_TOP) $(BENCH_KIT) $(BENCH_RTL) $(BENCH_TB) \
	    +test=$$run $(BENCH_CLOCK) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call BENCH_VERDICT,$(BENCH_BUILD)/$$run.log); then echo "$$run: PASS ($$seconds ms)"; \
	  else echo "$$run: FAIL ($$seconds ms)"; grep -m 5 -E 'ERROR|BENCH FAIL' $(BENCH_BUILD)/$$run.log; status=1; fi; \
	done; exit $$status

bench-verilator:
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator $(BENCH_KIT) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) +test=$$run $(BENCH_CLOCK) > $(BENCH_BUILD)/verilator/$$run.log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call BENCH_VERDICT,$(BENCH_BUILD)/verilator/$$run.log); then echo "$$run: PASS ($$seconds ms)"; \
	  else echo "$$run: FAIL ($$seconds ms)"; grep -m 5 -E 'ERROR|BENCH FAIL' $(BENCH_BUILD)/verilator/$$run.log; \
	    status=1; fi; \
	done; exit $$status

# The bench's reference functions against vectors from the model
bench-ref:
	@mkdir -p $(BENCH_BUILD)/ref
	python3 model/gen_ref_vectors.py
	verilator $(VERILATOR_FLAGS) --top-module tcon_ref_check -Mdir $(BENCH_BUILD)/ref \
	  tb/tcon_ref_pkg.sv tb/tcon_ref_check.sv > $(BENCH_BUILD)/ref/build.log 2>&1 || \
	  { grep -m 20 '%Error' $(BENCH_BUILD)/ref/build.log; exit 1; }
	$(BENCH_BUILD)/ref/Vtcon_ref_check | tee $(BENCH_BUILD)/ref/run.log | grep -E 'checked|MISMATCH'
	@grep -q '^REF PASS$$' $(BENCH_BUILD)/ref/run.log
