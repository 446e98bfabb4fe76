// ----------------------------------------------------------------------------
// gate_share_monitor.sv   Open cycles of each clock gate in a window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_share_monitor;

  localparam int ENTRIES = 32;
  localparam int BANKS   = 6;

  real    from_ns = 0.0;
  real    to_ns   = 0.0;
  longint core_cycles;
  longint link_cycles;
  longint encoder_open;
  longint prev_decoder_open;
  longint scan_decoder_open;
  longint unpack_open;
  longint overdrive_open;
  longint dimming_open;
  longint entry_open [ENTRIES];
  longint bank_open [BANKS];

  initial begin
    void'($value$plusargs("share_from_ns=%f", from_ns));
    void'($value$plusargs("share_to_ns=%f", to_ns));
    core_cycles       = 0;
    link_cycles       = 0;
    encoder_open      = 0;
    prev_decoder_open = 0;
    scan_decoder_open = 0;
    unpack_open       = 0;
    overdrive_open    = 0;
    dimming_open      = 0;
    foreach (entry_open[i]) entry_open[i] = 0;
    foreach (bank_open[k]) bank_open[k] = 0;
  end

  function automatic bit inside_window();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // Core clock gates, sampled at the edge that the latch passes or stops
  always @(posedge tcon_tb.dut.u_core.core_clk) begin
    if (inside_window()) begin
      core_cycles++;
      if (tcon_tb.dut.u_core.u_frame_encoder.u_clock_gate.enable | tcon_tb.dut.u_core.u_frame_encoder.u_clock_gate.test_enable)
        encoder_open++;
      if (tcon_tb.dut.u_core.u_prev_decoder.u_clock_gate.enable | tcon_tb.dut.u_core.u_prev_decoder.u_clock_gate.test_enable)
        prev_decoder_open++;
      if (tcon_tb.dut.u_core.u_scan_decoder.u_clock_gate.enable | tcon_tb.dut.u_core.u_scan_decoder.u_clock_gate.test_enable)
        scan_decoder_open++;
      if (tcon_tb.dut.u_core.u_pixel_unpack.u_clock_gate.enable | tcon_tb.dut.u_core.u_pixel_unpack.u_clock_gate.test_enable)
        unpack_open++;
      if (tcon_tb.dut.u_core.u_overdrive.u_clock_gate.enable | tcon_tb.dut.u_core.u_overdrive.u_clock_gate.test_enable)
        overdrive_open++;
      if (tcon_tb.dut.u_core.u_dimming.u_clock_gate.enable | tcon_tb.dut.u_core.u_dimming.u_clock_gate.test_enable)
        dimming_open++;
    end
  end

  // Frame store bank capture gates
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    always @(posedge tcon_tb.dut.u_core.core_clk) begin
      if (inside_window() && (tcon_tb.dut.u_core.u_frame_store.g_bank[k].u_bank.g_capture_gate.u_clock_gate.enable |
                              tcon_tb.dut.u_core.u_frame_store.g_bank[k].u_bank.g_capture_gate.u_clock_gate.test_enable)) begin
        bank_open[k]++;
      end
    end
  end

  // Link FIFO entry gates
  always @(posedge tcon_tb.dut.u_core.link_clk_tree) begin
    if (inside_window()) begin
      link_cycles++;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always @(posedge tcon_tb.dut.u_core.link_clk_tree) begin
      if (inside_window() && (tcon_tb.dut.u_core.u_link_fifo.g_entry[i].u_clock_gate.enable |
                              tcon_tb.dut.u_core.u_link_fifo.g_entry[i].u_clock_gate.test_enable)) begin
        entry_open[i]++;
      end
    end
  end

  // One line a gate at the end of the window: name, clock, open cycles,
  // cycles in the window. The report comes ahead of the testbench's verdict,
  // which has to stay its last line.
  initial begin
    #1;
    #(to_ns - $realtime);
    $display("GATE_WINDOW %0.0f %0.0f", from_ns, to_ns);
    $display("GATE_SHARE u_frame_encoder.u_clock_gate core_clk %0d %0d", encoder_open, core_cycles);
    $display("GATE_SHARE u_prev_decoder.u_clock_gate core_clk %0d %0d", prev_decoder_open, core_cycles);
    $display("GATE_SHARE u_scan_decoder.u_clock_gate core_clk %0d %0d", scan_decoder_open, core_cycles);
    $display("GATE_SHARE u_pixel_unpack.u_clock_gate core_clk %0d %0d", unpack_open, core_cycles);
    $display("GATE_SHARE u_overdrive.u_clock_gate core_clk %0d %0d", overdrive_open, core_cycles);
    $display("GATE_SHARE u_dimming.u_clock_gate core_clk %0d %0d", dimming_open, core_cycles);
    foreach (bank_open[k]) begin
      $display("GATE_SHARE u_frame_store.g_bank[%0d].u_bank.g_capture_gate.u_clock_gate core_clk %0d %0d", k, bank_open[k],
               core_cycles);
    end
    foreach (entry_open[i]) begin
      $display("GATE_SHARE u_link_fifo.g_entry[%0d].u_clock_gate link_clk %0d %0d", i, entry_open[i], link_cycles);
    end
  end

endmodule
