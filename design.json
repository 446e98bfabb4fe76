{
  "top": "tcon_top",
  "files": [
    "rtl/tcon_pkg.sv",
    "rtl/cells/tcon_sync.sv",
    "rtl/cells/tcon_reset_sync.sv",
    "rtl/cells/tcon_clock_buf.sv",
    "rtl/cells/tcon_clock_gate.sv",
    "rtl/cells/tcon_clock_mux.sv",
    "rtl/cells/tcon_pad_in.sv",
    "rtl/cells/tcon_pad_out.sv",
    "rtl/cells/tcon_pad_supply.sv",
    "rtl/cells/tcon_bist_stage.sv",
    "rtl/cells/tcon_sram_1p.sv",
    "rtl/cells/tcon_sram_2p.sv",
    "rtl/cells/tcon_metal_bit.sv",
    "rtl/codec_step.sv",
    "rtl/codec_lane.sv",
    "rtl/frame_encoder.sv",
    "rtl/frame_decoder.sv",
    "rtl/frame_store.sv",
    "rtl/overdrive.sv",
    "rtl/dimming.sv",
    "rtl/panel.sv",
    "rtl/link_rx_event.sv",
    "rtl/link_rx.sv",
    "rtl/link_fifo.sv",
    "rtl/pixel_unpack.sv",
    "rtl/frame_control.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file_counter.sv",
    "rtl/reg_file_reset_timer.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/clock_reset.sv",
    "rtl/tcon_core.sv",
    "rtl/tcon_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.765,
      "target_ns": 11.765
    },
    {
      "port": "link_clk",
      "period_ns": 11.429,
      "target_ns": 11.429
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcon_tb",
    "files": [
      "tb/tcon_ref_pkg.sv",
      "tb/tcon_link_model.sv",
      "tb/tcon_spi_master.sv",
      "tb/tcon_panel_monitor.sv",
      "tb/tcon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_pin",
      "+test=self_refresh",
      "+test=spi",
      "+test=errors",
      "+test=abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcon.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcon_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
