// ----------------------------------------------------------------------------
// mbist_tb.sv   Memory BIST against the SRAM wrappers and models
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;
  import tcon_pkg::*;

  localparam real CORE_PERIOD = 11.765;
  localparam int  RUN_CYCLES  = 10 * 2048 + 9;

  logic              clk;
  logic              rst_n;
  logic              start;
  logic [MACROS-1:0] fail;
  bist_bus_t         bist_bus;
  logic              bist_active;
  logic              busy;
  logic              done;
  logic              pass;
  logic [MACROS-1:0] fail_map;
  int                errors;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  mbist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .fail        (fail),
    .bist_bus    (bist_bus),
    .bist_active (bist_active),
    .busy        (busy),
    .done        (done),
    .pass        (pass),
    .fail_map    (fail_map)
  );

  // ==========================================================================
  // Memories, functional ports idle
  // ==========================================================================

  for (genvar b = 0; b < 6; b++) begin : g_bank
    logic [63:0] rdata;

    tcon_sram_1p #(
      .DEPTH     (2048),
      .WIDTH     (64),
      .ADDR_BITS (11)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .enable    (1'b0),
      .write     (1'b0),
      .addr      (11'd0),
      .wdata     (64'd0),
      .wmask     (64'd0),
      .rdata     (rdata),
      .bist_bus  (bist_bus),
      .bist_fail (fail[b])
    );
  end

  for (genvar t = 0; t < 3; t++) begin : g_table
    logic [31:0] rdata;

    tcon_sram_1p #(
      .DEPTH     (512),
      .WIDTH     (32),
      .ADDR_BITS (9)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .enable    (1'b0),
      .write     (1'b0),
      .addr      (9'd0),
      .wdata     (32'd0),
      .wmask     (32'd0),
      .rdata     (rdata),
      .bist_bus  (bist_bus),
      .bist_fail (fail[6+t])
    );
  end

  logic [31:0] histogram_a_rdata;
  logic [31:0] histogram_b_rdata;
  logic [31:0] line_a_rdata;
  logic [31:0] line_b_rdata;

  tcon_sram_2p #(
    .DEPTH     (512),
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_histogram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a_enable  (1'b0),
    .a_write   (1'b0),
    .a_addr    (9'd0),
    .a_wdata   (32'd0),
    .a_wmask   (32'd0),
    .a_rdata   (histogram_a_rdata),
    .b_enable  (1'b0),
    .b_write   (1'b0),
    .b_addr    (9'd0),
    .b_wdata   (32'd0),
    .b_wmask   (32'd0),
    .b_rdata   (histogram_b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (fail[9])
  );

  tcon_sram_2p #(
    .DEPTH     (1024),
    .WIDTH     (32),
    .ADDR_BITS (10)
  ) u_line_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a_enable  (1'b0),
    .a_write   (1'b0),
    .a_addr    (10'd0),
    .a_wdata   (32'd0),
    .a_wmask   (32'd0),
    .a_rdata   (line_a_rdata),
    .b_enable  (1'b0),
    .b_write   (1'b0),
    .b_addr    (10'd0),
    .b_wdata   (32'd0),
    .b_wmask   (32'd0),
    .b_rdata   (line_b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (fail[10])
  );

  // ==========================================================================
  // Bus checks
  // ==========================================================================

  bist_bus_t bus_prev;
  int        active_cycles;
  int        enabled_cycles;

  always @(posedge clk) begin
    bus_prev <= bist_bus;
    if (rst_n && bist_bus.active != bus_prev.active) begin
      if (bist_bus.enable || bus_prev.enable) begin
        $error("bus enable next to an active edge");
        errors++;
      end
    end
    if (rst_n && bist_bus.active && !bist_active) begin
      $error("bus active outside bist_active");
      errors++;
    end
    if (rst_n && bist_bus.active) begin
      active_cycles++;
    end
    if (rst_n && bist_bus.enable) begin
      enabled_cycles++;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_bist(input logic [MACROS-1:0] expected, input string name);
    int cycles;

    active_cycles  = 0;
    enabled_cycles = 0;
    cycles         = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!bist_active || !busy || done) begin
      $error("%s: bist_active %0b busy %0b done %0b after start", name, bist_active, busy, done);
      errors++;
    end
    // A second start during the run must not restart it
    while (!done && cycles < 2 * RUN_CYCLES) begin
      if (cycles == 100) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      @(negedge clk);
      cycles++;
    end
    if (bist_active || busy) begin
      $error("%s: still active when done", name);
      errors++;
    end
    if (cycles != RUN_CYCLES) begin
      $error("%s: run took %0d cycles, expected %0d", name, cycles, RUN_CYCLES);
      errors++;
    end
    if (enabled_cycles != 10 * 2048) begin
      $error("%s: %0d operations, expected %0d", name, enabled_cycles, 10 * 2048);
      errors++;
    end
    if (active_cycles != 10 * 2048 + 4) begin
      $error("%s: BIST_EN high for %0d cycles", name, active_cycles);
      errors++;
    end
    if (fail_map !== expected || pass !== (expected == '0)) begin
      $error("%s: fail_map %03h pass %0b, expected %03h", name, fail_map, pass, expected);
      errors++;
    end
    $display("%s: %0d cycles, fail_map %03h, pass %0b", name, cycles, fail_map, pass);
    repeat (10) @(negedge clk);
    if (!done || fail_map !== expected) begin
      $error("%s: result not held", name);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    rst_n  = 1'b0;
    start  = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (done || busy || bist_bus !== '0) begin
      $error("outputs not idle after reset");
      errors++;
    end

    run_bist('0, "good memories");

    force g_table[1].u_sram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b1;
    run_bist(11'b000_1000_0000, "green table cell stuck at 1");
    release g_table[1].u_sram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17];

    force u_line_buffer.g_1024x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[1023][3] = 1'b0;
    run_bist(11'b100_0000_0000, "line buffer cell stuck at 0");
    release u_line_buffer.g_1024x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[1023][3];

    force g_bank[5].u_sram.g_2048x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2047][63] = 1'b0;
    force u_histogram.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][0] = 1'b1;
    run_bist(11'b010_0010_0000, "bank 5 and histogram cells stuck");
    release g_bank[5].u_sram.g_2048x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2047][63];
    release u_histogram.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][0];

    // Only the run's very last read sees this fault, which checks that the
    // run waits for the compare delay before it ends.
    fork
      begin
        wait (dut.state == dut.MARCH && dut.element == 3'd5);
        force g_bank[0].u_sram.g_2048x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2047][40] = 1'b1;
      end
    join_none
    run_bist(11'b000_0000_0001, "bank 0 fault seen by the last read");
    release g_bank[0].u_sram.g_2048x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2047][40];

    run_bist('0, "good memories again");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 10 * RUN_CYCLES);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
