# ----------------------------------------------------------------------------
# core.mk   Unit testbenches of the link intake, pixel path and panel
# ----------------------------------------------------------------------------

CORE_BUILD := $(BUILD)/core
CORE_SEED  ?= 1

CORE_CELLS := $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CORE_SOURCES := -DFUNCTIONAL \
                $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                $(CORE_CELLS) \
                rtl/tcon_pkg.sv \
                rtl/cells/tcon_sync.sv \
                rtl/cells/tcon_reset_sync.sv \
                rtl/cells/tcon_clock_mux.sv \
                rtl/cells/tcon_clock_gate.sv \
                rtl/cells/tcon_clock_buf.sv \
                rtl/cells/tcon_bist_stage.sv \
                rtl/cells/tcon_sram_2p.sv \
                rtl/clock_reset.sv \
                rtl/panel.sv

LINK_SOURCES := rtl/link_rx_event.sv \
                rtl/link_rx.sv \
                rtl/link_fifo.sv \
                rtl/frame_control.sv \
                rtl/pixel_unpack.sv

.PHONY: unit-core unit-link unit-panel

unit-core: unit-link unit-panel

# A run passes only when the simulator exits cleanly and the bench's last line is BENCH PASS
unit-link unit-panel: unit-%:
	@mkdir -p $(CORE_BUILD)
	$(SIM) $(SIM_FLAGS) --seed $(CORE_SEED) $(CORE_SOURCES) $(if $(filter link,$*),$(LINK_SOURCES)) \
	  tests/unit/$*_tb.sv --top $*_tb > $(CORE_BUILD)/$*.log 2>&1 || { tail -n 40 $(CORE_BUILD)/$*.log; exit 1; }
	@grep -E '^(normal|errors|link|full|panel|FIGURE)' $(CORE_BUILD)/$*.log || true
	@test "$$(grep -v '^\s*$$' $(CORE_BUILD)/$*.log | tail -n 1)" = "BENCH PASS" || \
	  { grep 'BENCH' $(CORE_BUILD)/$*.log | head -n 20; echo "$*_tb: no BENCH PASS"; exit 1; }
