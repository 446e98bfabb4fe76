// ----------------------------------------------------------------------------
// reset_check_tb.sv   Four-state control outputs through and after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_HALF_NS = 11.765 / 2.0;
  localparam real LINK_HALF_NS = 11.429 / 2.0;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic [23:0] pnl_data;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(LINK_HALF_NS) link_clk = ~link_clk;

  // Link, SPI and test inputs idle
  tcon_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .link_clk    (link_clk),
    .link_data   (16'h0000),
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
  // Output sampling
  // ==========================================================================

  localparam int OUTPUTS = 8;

  string  output_name [OUTPUTS] = '{"link_credit", "link_rclk", "pnl_clk", "pnl_hs", "pnl_vs", "pnl_de",
                                    "spi_miso", "pnl_data"};
  logic   checking = 1'b0;
  longint samples  = 0;
  longint unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic logic unknown_at(int index);
    case (index)
      0:       return $isunknown(link_credit);
      1:       return $isunknown(link_rclk);
      2:       return $isunknown(pnl_clk);
      3:       return $isunknown(pnl_hs);
      4:       return $isunknown(pnl_vs);
      5:       return $isunknown(pnl_de);
      6:       return $isunknown(spi_miso);
      default: return $isunknown(pnl_data);
    endcase
  endfunction

  task automatic sample();
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_at(index)) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index]++;
        end
      end
    end
  endtask

  // Both phases of both running clocks, after the outputs settle
  always @(core_clk) begin
    #1.5;
    sample();
  end

  always @(link_clk) begin
    #1.5;
    sample();
  end

  // Outputs that must run after the release, so that a stopped design can't pass
  int pnl_clk_rises   = 0;
  int pnl_hs_rises    = 0;
  int link_rclk_rises = 0;
  int pnl_de_rises    = 0;

  always @(posedge pnl_clk)   if (rst_n) pnl_clk_rises++;
  always @(posedge pnl_hs)    if (rst_n) pnl_hs_rises++;
  always @(posedge link_rclk) if (rst_n) link_rclk_rises++;
  always @(posedge pnl_de)    if (rst_n) pnl_de_rises++;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int reset_cycles = 32;
  // The first frame after reset starts in vertical blanking, and its first
  // two active lines are shown from the store, which holds no frame yet
  int run_cycles   = 30 * 440 * 12;
  int failures     = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end

    // Reset has acted once every clock has run a few cycles in it
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    repeat (reset_cycles - 8) @(posedge core_clk);
    #3.1;
    rst_n = 1'b1;
    $display("reset_check: rst_n released at %t", $realtime);
    repeat (run_cycles) @(posedge core_clk);
    #3;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("reset_check: %s unknown in %0d of %0d samples, first at %t", output_name[index],
                 unknown_count[index], samples, first_unknown[index]);
        failures++;
      end else begin
        $display("reset_check: %s known in all %0d samples", output_name[index], samples);
      end
    end
    $display("reset_check: after the release, pnl_clk rose %0d times, pnl_hs %0d, pnl_de %0d, link_rclk %0d",
             pnl_clk_rises, pnl_hs_rises, pnl_de_rises, link_rclk_rises);
    if (pnl_clk_rises == 0 || pnl_hs_rises == 0 || pnl_de_rises == 0 || link_rclk_rises == 0) begin
      $error("reset_check: a clock or the line timing never ran after the release");
      failures++;
    end
    if (samples < 2 * run_cycles) begin
      $error("reset_check: only %0d samples taken", samples);
      failures++;
    end
    if (failures != 0) begin
      $error("reset_check: FAIL, %0d findings", failures);
    end else begin
      $display("reset_check: PASS, %0d samples over %0d core cycles", samples, reset_cycles + run_cycles);
    end
    $finish;
  end

endmodule
