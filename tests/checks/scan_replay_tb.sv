// ----------------------------------------------------------------------------
// scan_replay_tb.sv   Scan pattern replay through the pads
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_replay_tb;

  localparam int CHAINS  = 8;
  localparam int WIDTH   = 46;
  localparam int DEPTH   = 32768;

  localparam logic [1:0] SHIFT = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] PULSE = 2'd2;
  localparam logic [1:0] LAST  = 2'd3;

  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic        link_clk   = 1'b0;
  logic        spi_sclk   = 1'b0;
  logic        link_ctrl  = 1'b0;
  logic        link_valid = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic [15:0] link_data  = '0;
  logic [23:0] pnl_data;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  tcon_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ctrl   (link_ctrl),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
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
  // Vectors
  // ==========================================================================

  logic [WIDTH-1:0] vectors [DEPTH];
  string            vector_file;
  real              shift_ns   = 40.0;
  real              capture_ns = 11.765;

  int cycles     = 0;
  int compared   = 0;
  int mismatches = 0;
  int marks      = 0;

  task automatic apply(logic [WIDTH-1:0] line);
    {rst_n, scan_en, test_mode, link_clk, spi_sclk, link_ctrl, link_valid, spi_cs_n, spi_mosi, link_data} = line[40:16];
  endtask

  task automatic strobe(logic [WIDTH-1:0] line, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (line[chain]) begin
        compared++;
        if (pnl_data[chain] !== line[8 + chain]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("scan_replay: cycle %0d chain %0d unloads %b, expected %b", cycle, chain, pnl_data[chain],
                     line[8 + chain]);
        end
      end
    end
  endtask

  task automatic mark(logic [2:0] code);
    case (code)
      3'd1: $display("FIGURE shift_from_ns %0.3f", $realtime);
      3'd2: $display("FIGURE shift_to_ns %0.3f", $realtime);
      3'd3: $display("FIGURE capture_from_ns %0.3f", $realtime);
      3'd4: $display("FIGURE capture_to_ns %0.3f", $realtime);
      default: ;
    endcase
    if (code != 3'd0) marks++;
  endtask

  // Launch-start and shift-start marks sit at the start of their cycle, the
  // end marks at its end
  task automatic run_cycle(logic [WIDTH-1:0] line, int cycle);
    real period;
    period = (line[45:44] == PULSE) ? capture_ns : shift_ns;
    if (line[43:41] == 3'd1 || line[43:41] == 3'd3) mark(line[43:41]);
    apply(line);
    #(period / 2.0 - 1.0);
    strobe(line, cycle);
    #(1.0);
    if (line[45:44] != WAIT) core_clk = 1'b1;
    #(period / 2.0);
    core_clk = 1'b0;
    if (line[43:41] == 3'd2 || line[43:41] == 3'd4) mark(line[43:41]);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("BENCH FAIL no +vectors");
      $fatal(1, "scan_replay: no +vectors");
    end
    void'($value$plusargs("period_ns=%f", capture_ns));
    void'($value$plusargs("shift_ns=%f", shift_ns));
    for (int line = 0; line < DEPTH; line++) vectors[line] = '1;
    $readmemb(vector_file, vectors);
    if (vectors[0][45:44] == LAST) begin
      $display("BENCH FAIL no vectors in %s", vector_file);
      $fatal(1, "scan_replay: no vectors");
    end

    while (cycles < DEPTH && vectors[cycles][45:44] != LAST) begin
      run_cycle(vectors[cycles], cycles);
      cycles++;
    end

    $display("scan_replay: %0d cycles, %0d scan bits compared, %0d mismatches, %0d window marks", cycles, compared,
             mismatches, marks);
    if (cycles == DEPTH) $display("BENCH FAIL the vectors have no last line");
    else if (compared == 0) $display("BENCH FAIL no scan bit compared");
    else if (mismatches != 0) $display("BENCH FAIL %0d scan bits differ", mismatches);
    else $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $display("BENCH FAIL watchdog at 2 ms");
    $fatal(1, "scan_replay: watchdog");
  end

endmodule
