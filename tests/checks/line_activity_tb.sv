// ----------------------------------------------------------------------------
// line_activity_tb.sv   Panel line times and unit activity of a run
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module line_activity_tb;

  tcon_tb bench ();

  // ==========================================================================
  // Unit signals
  // ==========================================================================

  localparam int UNITS = 14;

  logic [UNITS-1:0] busy;

  // Useful work of each unit in a core cycle; the order is that of the names below
  assign busy[0]  = bench.dut.u_core.u_link_fifo.head_valid;
  assign busy[1]  = bench.dut.u_core.pop;
  assign busy[2]  = bench.dut.u_core.pix_valid;
  assign busy[3]  = bench.dut.u_core.u_frame_encoder.step_run | bench.dut.u_core.u_frame_encoder.error_run
                    | bench.dut.u_core.u_frame_encoder.select_run;
  assign busy[4]  = bench.dut.u_core.rd_en | bench.dut.u_core.enc_valid;
  assign busy[5]  = bench.dut.u_core.u_prev_decoder.word_valid | bench.dut.u_core.u_prev_decoder.middle_valid
                    | bench.dut.u_core.u_prev_decoder.dec_valid;
  assign busy[6]  = bench.dut.u_core.u_scan_decoder.word_valid | bench.dut.u_core.u_scan_decoder.middle_valid
                    | bench.dut.u_core.u_scan_decoder.dec_valid;
  assign busy[7]  = bench.dut.u_core.pix_valid & bench.dut.u_core.pix_od_on;
  assign busy[8]  = bench.dut.u_core.od_valid;
  assign busy[9]  = bench.dut.u_core.pix_valid | bench.dut.u_core.hist_busy;
  assign busy[10] = bench.dut.u_core.od_valid | bench.dut.u_core.scan_wr_valid;
  assign busy[11] = bench.dut.u_core.u_panel.read_enable;
  assign busy[12] = ~bench.spi_cs_n;
  assign busy[13] = bench.dut.u_core.bist_active;

  string names [UNITS] = '{"fifo_head", "fifo_pop", "pix_valid", "encoder", "store_access", "prev_decoder",
                           "scan_decoder", "od_table", "od_out", "dimming", "lb_write", "lb_read", "spi_select",
                           "bist"};

  // ==========================================================================
  // Counts per panel line and over the window
  // ==========================================================================

  real     window_from = -1.0;
  real     window_to   = -1.0;
  longint  line_cycles = 0;
  longint  window_cycles = 0;
  int      line_count [UNITS];
  longint  window_count [UNITS];
  int      line_link_valid = 0;
  int      line_link_data = 0;
  longint  window_link_valid = 0;
  int      line_index = 0;
  realtime line_start = 0;
  realtime de_rise = -1.0;
  realtime last_link_word = -1.0;
  logic [8:0] h_last = '0;

  function automatic bit in_window(realtime now);
    return window_from >= 0.0 && now >= window_from && now < window_to;
  endfunction

  // A line starts at the core edge that loads h = 0
  always @(posedge bench.core_clk) begin
    line_cycles++;
    foreach (line_count[i])
      line_count[i] += busy[i];
    if (in_window($realtime)) begin
      window_cycles++;
      foreach (window_count[i])
        window_count[i] += busy[i];
    end
    if (bench.dut.u_core.u_panel.h == 9'd0 && h_last != 9'd0) begin
      report_line();
      line_start = $realtime - bench.core_period;
    end
    h_last = bench.dut.u_core.u_panel.h;
  end

  always @(posedge bench.link_clk) begin
    if (bench.link_valid === 1'b1) begin
      line_link_valid++;
      line_link_data += (bench.link_ctrl === 1'b0);
      last_link_word = $realtime;
      if (in_window($realtime))
        window_link_valid++;
    end
  end

  always @(posedge bench.pnl_clk) begin
    if (bench.pnl_de === 1'b1 && de_rise < line_start)
      de_rise = $realtime;
  end

  task automatic report_line();
    string counts;
    counts = "";
    foreach (line_count[i])
      counts = {counts, $sformatf(" %s=%0d", names[i], line_count[i])};
    $display("line %0d v=%0d start=%0.1f de_rise=%0.1f cycles=%0d link_frame=%0b black=%0b store_valid=%0b vs=%0b link_valid=%0d link_data=%0d last_link_word=%0.1f%s",
             line_index, bench.dut.u_core.u_panel.v == 0 ? bench.dut.u_core.u_panel.vtotal_frame - 1
             : bench.dut.u_core.u_panel.v - 1, line_start, de_rise >= line_start ? de_rise : -1.0, line_cycles,
             bench.dut.u_core.link_frame, bench.dut.u_core.display_black, bench.dut.u_core.store_valid,
             bench.pnl_vs, line_link_valid, line_link_data, last_link_word, counts);
    line_index++;
    line_cycles = 0;
    line_link_valid = 0;
    line_link_data = 0;
    foreach (line_count[i])
      line_count[i] = 0;
  endtask

  initial begin
    void'($value$plusargs("window_from_ns=%f", window_from));
    void'($value$plusargs("window_to_ns=%f", window_to));
  end

  final begin
    if (window_from >= 0.0) begin
      $display("window %0.1f to %0.1f ns: %0d core cycles, %0d link words", window_from, window_to, window_cycles,
               window_link_valid);
      foreach (window_count[i])
        $display("window %-13s %8d cycles  %6.2f%%", names[i], window_count[i],
                 window_cycles ? 100.0 * window_count[i] / window_cycles : 0.0);
    end
  end

endmodule
