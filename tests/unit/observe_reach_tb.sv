// ----------------------------------------------------------------------------
// observe_reach_tb.sv   Every wrapper input flips its test mode observe bits
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module observe_reach_tb;
  import tcon_pkg::*;

  localparam real PERIOD_NS = 11.765;

  logic      clk = 1'b0;
  logic      rst_n = 1'b0;
  logic      test_mode = 1'b1;
  logic      scan_en = 1'b0;
  bist_bus_t bist_bus = '0;

  // Frame store bank
  logic        bank_enable = 1'b0;
  logic        bank_write = 1'b0;
  logic [10:0] bank_addr = '0;
  logic [63:0] bank_wdata = '0;
  logic [63:0] bank_wmask = '1;
  logic [63:0] bank_rdata;

  tcon_sram_1p #(
    .DEPTH        (2048),
    .WIDTH        (64),
    .ADDR_BITS    (11),
    .CAPTURE_GATE (1'b1)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .enable         (bank_enable),
    .capture_enable (1'b0),
    .write          (bank_write),
    .addr           (bank_addr),
    .wdata          (bank_wdata),
    .wmask          (bank_wmask),
    .rdata          (bank_rdata),
    .bist_bus       (bist_bus),
    .bist_fail      ()
  );

  // Overdrive table
  logic        table_enable = 1'b0;
  logic        table_write = 1'b0;
  logic [8:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;
  logic [31:0] table_wmask = '1;
  logic [31:0] table_rdata;

  tcon_sram_1p #(
    .DEPTH     (512),
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .enable         (table_enable),
    .capture_enable (1'b1),
    .write          (table_write),
    .addr           (table_addr),
    .wdata          (table_wdata),
    .wmask          (table_wmask),
    .rdata          (table_rdata),
    .bist_bus       (bist_bus),
    .bist_fail      ()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Observed state after two capture pulses
  // ==========================================================================

  // The first edge loads the BIST stage, the second the observe bits
  task automatic settle(output logic [15:0] bank_seen, output logic [31:0] table_seen);
    repeat (2) @(posedge clk);
    #1;
    bank_seen  = u_bank.g_observe.observe_q;
    table_seen = table_rdata;
  endtask

  int flips   = 0;
  int missed  = 0;

  // One source flipped alone from the base state must change the bits
  task automatic check(string name, bit in_bank, bit in_table, logic [15:0] bank_base, logic [31:0] table_base);
    logic [15:0] bank_seen;
    logic [31:0] table_seen;
    settle(bank_seen, table_seen);
    flips++;
    if (in_bank && bank_seen === bank_base) begin
      $display("BENCH ERROR at %0t: bank observe register blind to %s (%h)", $time, name, bank_seen);
      missed++;
    end
    if (in_table && table_seen === table_base) begin
      $display("BENCH ERROR at %0t: table bypass blind to %s (%h)", $time, name, table_seen);
      missed++;
    end
  endtask

  initial begin
    logic [15:0] bank_base;
    logic [31:0] table_base;

    bist_bus.addr = 11'h0A5;
    bank_addr     = 11'h3C1;
    table_addr    = 9'h055;
    bank_wdata    = 64'h0123_4567_89AB_CDEF;
    table_wdata   = 32'h5A5A_0FF0;
    #(3 * PERIOD_NS);
    rst_n = 1'b1;
    settle(bank_base, table_base);

    // BIST broadcast fields, flipped one at a time
    bist_bus.active = 1'b1;  check("bist active", 1, 1, bank_base, table_base);  bist_bus.active = 1'b0;
    bist_bus.enable = 1'b1;  check("bist enable", 1, 1, bank_base, table_base);  bist_bus.enable = 1'b0;
    bist_bus.write  = 1'b1;  check("bist write", 1, 1, bank_base, table_base);   bist_bus.write  = 1'b0;
    bist_bus.read   = 1'b1;  check("bist read", 1, 1, bank_base, table_base);    bist_bus.read   = 1'b0;
    bist_bus.data   = 1'b1;  check("bist data", 1, 1, bank_base, table_base);    bist_bus.data   = 1'b0;
    for (int i = 0; i < 9; i++) begin
      bist_bus.addr[i] = ~bist_bus.addr[i];
      check($sformatf("bist addr[%0d]", i), 1, 1, bank_base, table_base);
      bist_bus.addr[i] = ~bist_bus.addr[i];
    end

    // Functional inputs
    bank_enable = 1'b1;  check("bank enable", 1, 0, bank_base, table_base);  bank_enable = 1'b0;
    bank_write  = 1'b1;  check("bank write", 1, 0, bank_base, table_base);   bank_write  = 1'b0;
    for (int i = 0; i < 64; i++) begin
      bank_wdata[i] = ~bank_wdata[i];
      check($sformatf("bank wdata[%0d]", i), 1, 0, bank_base, table_base);
      bank_wdata[i] = ~bank_wdata[i];
    end
    table_enable = 1'b1;  check("table enable", 0, 1, bank_base, table_base);  table_enable = 1'b0;
    for (int i = 0; i < 32; i++) begin
      table_wdata[i] = ~table_wdata[i];
      check($sformatf("table wdata[%0d]", i), 0, 1, bank_base, table_base);
      table_wdata[i] = ~table_wdata[i];
    end

    $display("observe_reach_tb: %0d single-source flips, %0d not observed", flips, missed);
    if (missed == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
