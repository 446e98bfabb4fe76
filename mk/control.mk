# ----------------------------------------------------------------------------
# control.mk   Unit tests of the SPI slave, registers and memory BIST
# ----------------------------------------------------------------------------

CONTROL_BUILD := $(BUILD)/control
SRAM_MODELS   := $(IHP)/sg13g2_sram/verilog

SPI_REGS_FILES := -v $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  -v $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  rtl/cells/tcon_sync.sv \
                  rtl/cells/tcon_clock_mux.sv \
                  rtl/cells/tcon_metal_bit.sv \
                  rtl/spi_slave.sv \
                  rtl/reg_file_counter.sv \
                  rtl/reg_file_reset_timer.sv \
                  rtl/reg_file.sv \
                  tests/unit/spi_regs_tb.sv

MBIST_FILES := rtl/tcon_pkg.sv \
               rtl/cells/tcon_bist_stage.sv \
               rtl/cells/tcon_sram_1p.sv \
               rtl/cells/tcon_sram_2p.sv \
               rtl/mbist.sv \
               $(SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               tests/unit/mbist_tb.sv

# A run passes only if the simulator succeeds and the bench's last word is a pass
CONTROL_VERDICT = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: unit-control unit-spi-regs unit-mbist

unit-control: unit-spi-regs unit-mbist

unit-spi-regs:
	@mkdir -p $(CONTROL_BUILD)
	$(SIM) $(SIM_FLAGS) $(SPI_REGS_FILES) > $(CONTROL_BUILD)/spi_regs.log 2>&1 || (tail -20 $(CONTROL_BUILD)/spi_regs.log; false)
	@$(call CONTROL_VERDICT,$(CONTROL_BUILD)/spi_regs.log) || (tail -20 $(CONTROL_BUILD)/spi_regs.log; false)
	@grep -E 'transfers checked|BENCH' $(CONTROL_BUILD)/spi_regs.log

unit-mbist:
	@mkdir -p $(CONTROL_BUILD)
	$(SIM) $(SIM_FLAGS) -DFUNCTIONAL $(MBIST_FILES) > $(CONTROL_BUILD)/mbist.log 2>&1 || (tail -20 $(CONTROL_BUILD)/mbist.log; false)
	@$(call CONTROL_VERDICT,$(CONTROL_BUILD)/mbist.log) || (tail -20 $(CONTROL_BUILD)/mbist.log; false)
	@grep -E 'cycles, fail_map|BENCH' $(CONTROL_BUILD)/mbist.log
