# ----------------------------------------------------------------------------
# memunits.mk   Unit testbenches of frame store, overdrive and dimming
# ----------------------------------------------------------------------------

MEMUNITS_BUILD   := $(BUILD)/memunits
MEMUNITS_SEED    ?= 1
MEMUNITS_BENCHES := frame_store overdrive dimming

MEMUNITS_SRAM := $(IHP)/sg13g2_sram/verilog

MEMUNITS_SOURCES := -DFUNCTIONAL \
                    $(MEMUNITS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(MEMUNITS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(MEMUNITS_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
                    $(MEMUNITS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(MEMUNITS_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                    $(MEMUNITS_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                    rtl/tcon_pkg.sv \
                    rtl/cells/tcon_bist_stage.sv \
                    rtl/cells/tcon_sram_1p.sv \
                    rtl/cells/tcon_sram_2p.sv

.PHONY: unit-memunits $(addprefix unit-,$(MEMUNITS_BENCHES))

unit-memunits: $(addprefix unit-,$(MEMUNITS_BENCHES))

# A run passes only when the simulator exits cleanly and the bench's last line is BENCH PASS
$(addprefix unit-,$(MEMUNITS_BENCHES)): unit-%:
	@mkdir -p $(MEMUNITS_BUILD)
	$(SIM) $(SIM_FLAGS) --seed $(MEMUNITS_SEED) $(MEMUNITS_SOURCES) rtl/$*.sv tests/unit/$*_tb.sv \
	  --top $*_tb > $(MEMUNITS_BUILD)/$*.log 2>&1 || { tail -n 40 $(MEMUNITS_BUILD)/$*.log; exit 1; }
	@tail -n 3 $(MEMUNITS_BUILD)/$*.log
	@test "$$(grep -v '^\s*$$' $(MEMUNITS_BUILD)/$*.log | tail -n 1)" = "BENCH PASS" || \
	  { echo "$*_tb: no BENCH PASS"; exit 1; }
