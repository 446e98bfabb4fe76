// ----------------------------------------------------------------------------
// capture_netlist_tb.sv   Scan load, capture pulse and unload through the pads
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module capture_netlist_tb;

  localparam int  CHAINS        = 8;
  localparam int  MACROS        = 11;
  localparam real SHIFT_HALF_NS = 20.0;

  logic        core_clk  = 1'b0;
  logic        scan_en   = 1'b1;
  logic [15:0] link_data = '0;
  logic [23:0] pnl_data;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  // Test mode with every functional input held
  tcon_top dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .link_clk    (1'b0),
    .link_data   (link_data),
    .link_valid  (1'b0),
    .link_ctrl   (1'b0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .link_credit (link_credit),
    .link_rclk   (link_rclk),
    .spi_miso    (spi_miso),
    .pnl_clk     (pnl_clk),
    .pnl_data    (pnl_data),
    .pnl_hs      (pnl_hs),
    .pnl_vs      (pnl_vs),
    .pnl_de      (pnl_de)
  );

  // ==========================================================================
  // Macro pins at every clock edge
  // ==========================================================================

  logic [MACROS-1:0] men;
  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] bist_men;
  logic [MACROS-1:0] dout_x;
  logic [MACROS-1:0] bist_en_prev = '0;
  bit                capturing = 1'b0;

  int bist_en_changes_in_shift = 0;
  int accesses_in_capture      = 0;
  int rule_breaks              = 0;

  always @(posedge core_clk) begin
    #0.1;
      men[0]     = dut.\u_core.u_frame_store.g_bank[0].u_bank.g_2048x64.u_macro .A_MEN;
      bist_en[0] = dut.\u_core.u_frame_store.g_bank[0].u_bank.g_2048x64.u_macro .A_BIST_EN;
      bist_men[0] = dut.\u_core.u_frame_store.g_bank[0].u_bank.g_2048x64.u_macro .A_BIST_MEN;
      dout_x[0]  = $isunknown(dut.\u_core.u_frame_store.g_bank[0].u_bank.g_2048x64.u_macro .A_DOUT);
      men[1]     = dut.\u_core.u_frame_store.g_bank[1].u_bank.g_2048x64.u_macro .A_MEN;
      bist_en[1] = dut.\u_core.u_frame_store.g_bank[1].u_bank.g_2048x64.u_macro .A_BIST_EN;
      bist_men[1] = dut.\u_core.u_frame_store.g_bank[1].u_bank.g_2048x64.u_macro .A_BIST_MEN;
      dout_x[1]  = $isunknown(dut.\u_core.u_frame_store.g_bank[1].u_bank.g_2048x64.u_macro .A_DOUT);
      men[2]     = dut.\u_core.u_frame_store.g_bank[2].u_bank.g_2048x64.u_macro .A_MEN;
      bist_en[2] = dut.\u_core.u_frame_store.g_bank[2].u_bank.g_2048x64.u_macro .A_BIST_EN;
      bist_men[2] = dut.\u_core.u_frame_store.g_bank[2].u_bank.g_2048x64.u_macro .A_BIST_MEN;
      dout_x[2]  = $isunknown(dut.\u_core.u_frame_store.g_bank[2].u_bank.g_2048x64.u_macro .A_DOUT);
      men[3]     = dut.\u_core.u_frame_store.g_bank[3].u_bank.g_2048x64.u_macro .A_MEN;
      bist_en[3] = dut.\u_core.u_frame_store.g_bank[3].u_bank.g_2048x64.u_macro .A_BIST_EN;
      bist_men[3] = dut.\u_core.u_frame_store.g_bank[3].u_bank.g_2048x64.u_macro .A_BIST_MEN;
      dout_x[3]  = $isunknown(dut.\u_core.u_frame_store.g_bank[3].u_bank.g_2048x64.u_macro .A_DOUT);
      men[4]     = dut.\u_core.u_frame_store.g_bank[4].u_bank.g_2048x64.u_macro .A_MEN;
      bist_en[4] = dut.\u_core.u_frame_store.g_bank[4].u_bank.g_2048x64.u_macro .A_BIST_EN;
      bist_men[4] = dut.\u_core.u_frame_store.g_bank[4].u_bank.g_2048x64.u_macro .A_BIST_MEN;
      dout_x[4]  = $isunknown(dut.\u_core.u_frame_store.g_bank[4].u_bank.g_2048x64.u_macro .A_DOUT);
      men[5]     = dut.\u_core.u_frame_store.g_bank[5].u_bank.g_2048x64.u_macro .A_MEN;
      bist_en[5] = dut.\u_core.u_frame_store.g_bank[5].u_bank.g_2048x64.u_macro .A_BIST_EN;
      bist_men[5] = dut.\u_core.u_frame_store.g_bank[5].u_bank.g_2048x64.u_macro .A_BIST_MEN;
      dout_x[5]  = $isunknown(dut.\u_core.u_frame_store.g_bank[5].u_bank.g_2048x64.u_macro .A_DOUT);
      men[6]     = dut.\u_core.u_overdrive.g_table[0].u_table.g_512x32.u_macro .A_MEN;
      bist_en[6] = dut.\u_core.u_overdrive.g_table[0].u_table.g_512x32.u_macro .A_BIST_EN;
      bist_men[6] = dut.\u_core.u_overdrive.g_table[0].u_table.g_512x32.u_macro .A_BIST_MEN;
      dout_x[6]  = $isunknown(dut.\u_core.u_overdrive.g_table[0].u_table.g_512x32.u_macro .A_DOUT);
      men[7]     = dut.\u_core.u_overdrive.g_table[1].u_table.g_512x32.u_macro .A_MEN;
      bist_en[7] = dut.\u_core.u_overdrive.g_table[1].u_table.g_512x32.u_macro .A_BIST_EN;
      bist_men[7] = dut.\u_core.u_overdrive.g_table[1].u_table.g_512x32.u_macro .A_BIST_MEN;
      dout_x[7]  = $isunknown(dut.\u_core.u_overdrive.g_table[1].u_table.g_512x32.u_macro .A_DOUT);
      men[8]     = dut.\u_core.u_overdrive.g_table[2].u_table.g_512x32.u_macro .A_MEN;
      bist_en[8] = dut.\u_core.u_overdrive.g_table[2].u_table.g_512x32.u_macro .A_BIST_EN;
      bist_men[8] = dut.\u_core.u_overdrive.g_table[2].u_table.g_512x32.u_macro .A_BIST_MEN;
      dout_x[8]  = $isunknown(dut.\u_core.u_overdrive.g_table[2].u_table.g_512x32.u_macro .A_DOUT);
      men[9]     = dut.\u_core.u_dimming.u_histogram.g_512x32.u_macro .A_MEN | dut.\u_core.u_dimming.u_histogram.g_512x32.u_macro .B_MEN;
      bist_en[9] = dut.\u_core.u_dimming.u_histogram.g_512x32.u_macro .A_BIST_EN;
      bist_men[9] = dut.\u_core.u_dimming.u_histogram.g_512x32.u_macro .A_BIST_MEN;
      dout_x[9]  = $isunknown(dut.\u_core.u_dimming.u_histogram.g_512x32.u_macro .A_DOUT) | $isunknown(dut.\u_core.u_dimming.u_histogram.g_512x32.u_macro .B_DOUT);
      men[10]     = dut.\u_core.u_panel.u_line_buffer.g_1024x32.u_macro .A_MEN | dut.\u_core.u_panel.u_line_buffer.g_1024x32.u_macro .B_MEN;
      bist_en[10] = dut.\u_core.u_panel.u_line_buffer.g_1024x32.u_macro .A_BIST_EN;
      bist_men[10] = dut.\u_core.u_panel.u_line_buffer.g_1024x32.u_macro .A_BIST_MEN;
      dout_x[10]  = $isunknown(dut.\u_core.u_panel.u_line_buffer.g_1024x32.u_macro .A_DOUT) | $isunknown(dut.\u_core.u_panel.u_line_buffer.g_1024x32.u_macro .B_DOUT);
    if (capturing) begin
      for (int m = 0; m < MACROS; m++) begin
        if (men[m] === 1'b1 || (bist_en[m] === 1'b1 && bist_men[m] === 1'b1)) begin
          accesses_in_capture++;
          $display("capture_netlist: macro %0d accessed by the capture pulse (MEN %b, BIST_EN %b, BIST_MEN %b)", m,
                   men[m], bist_en[m], bist_men[m]);
          if (bist_en[m] !== bist_en_prev[m])
            $display("capture_netlist: macro %0d BIST_EN changed at the edge before", m);
        end
      end
    end else begin
      bist_en_changes_in_shift += $countones(bist_en ^ bist_en_prev);
    end
  end

  // The datasheet rule: no access in the cycle before or after BIST_EN changes
  logic [MACROS-1:0] access_prev = '0;
  logic [MACROS-1:0] change_prev = '0;
  always @(posedge core_clk) begin : rule_check
    logic [MACROS-1:0] access_now;
    logic [MACROS-1:0] change_now;
    #0.2;
    access_now = men | (bist_en & bist_men);
    change_now = bist_en ^ bist_en_prev;
    for (int m = 0; m < MACROS; m++) begin
      if ((change_now[m] === 1'b1 && (access_now[m] === 1'b1 || access_prev[m] === 1'b1)) ||
          (change_prev[m] === 1'b1 && access_now[m] === 1'b1)) begin
        rule_breaks++;
        if (rule_breaks <= 10)
          $display("capture_netlist: macro %0d accessed next to a BIST_EN change at %0t", m, $time);
      end
    end
    access_prev  = access_now;
    change_prev  = change_now;
    bist_en_prev = bist_en;
  end

  // ==========================================================================
  // Load, capture and unload
  // ==========================================================================

  int longest = 0;
  int patterns = 3;
  int unloaded_x = 0;
  int pnl_clk_changes_in_shift = 0;
  int pnl_clk_mismatches = 0;
  logic pnl_clk_prev = 1'b0;

  task automatic shift(int cycles, bit count_x);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) link_data[chain] = $urandom_range(1);
      #(SHIFT_HALF_NS);
      if (count_x) unloaded_x += $countbits(pnl_data[CHAINS-1:0], 'x, 'z);
      if (pnl_clk !== pnl_clk_prev) pnl_clk_changes_in_shift++;
      pnl_clk_prev = pnl_clk;
      if (pnl_clk !== dut.\u_core.u_clock_reset.pnl_divider ) pnl_clk_mismatches++;
      core_clk = 1'b1;
      #(SHIFT_HALF_NS);
      core_clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("longest=%d", longest)) $fatal(1, "capture_netlist: no +longest");
    void'($value$plusargs("patterns=%d", patterns));

    shift(longest, 0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      // Capture: scan_en low for one shift period, then one pulse
      scan_en = 1'b0;
      #(2 * SHIFT_HALF_NS);
      if (pnl_clk !== dut.\u_core.u_clock_reset.pnl_divider ) pnl_clk_mismatches++;
      capturing = 1'b1;
      core_clk  = 1'b1;
      #(SHIFT_HALF_NS);
      core_clk  = 1'b0;
      #(SHIFT_HALF_NS);
      capturing = 1'b0;
      scan_en   = 1'b1;
      #(2 * SHIFT_HALF_NS);
      $display("capture_netlist: pattern %0d captured", pattern);

      // Unload overlapped with the next load
      shift(longest, 1);
      $display("capture_netlist: pattern %0d unloaded, %0d unknown bits so far", pattern, unloaded_x);
    end

    $display("capture_netlist: %0d patterns, %0d BIST_EN changes in shift, %0d macro accesses in capture, %0d rule breaks",
             patterns, bist_en_changes_in_shift, accesses_in_capture, rule_breaks);
    $display("capture_netlist: %0d unknown bits unloaded", unloaded_x);
    $display("capture_netlist: pnl_clk changed %0d times in shift, %0d strobes where it differs from the divider register",
             pnl_clk_changes_in_shift, pnl_clk_mismatches);

    // A netlist with the macros held off in test mode must show none of these
    if ($test$plusargs("strict")) begin
      if (accesses_in_capture != 0 || rule_breaks != 0 || unloaded_x != 0)
        $error("capture_netlist: FAIL macros reached by capture or unknown bits unloaded");
      else
        $display("capture_netlist: PASS");
    end
    $finish;
  end

endmodule
