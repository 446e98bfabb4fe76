// ----------------------------------------------------------------------------
// test_exit_tb.sv   Test mode exit to function, then BIST over SPI
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module test_exit_tb;

  localparam real CORE_HALF_NS = 11.765 / 2.0;
  localparam real LINK_HALF_NS = 12.5 / 2.0;

  localparam logic [14:0] REG_COMMAND    = 15'h0002;
  localparam logic [14:0] REG_STATUS     = 15'h0003;
  localparam logic [14:0] REG_BIST_FAIL  = 15'h000A;
  localparam logic [15:0] CMD_BIST_START = 16'h0008;
  localparam int          ST_BIST_DONE   = 3;
  localparam int          ST_BIST_PASS   = 4;

  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic        link_clk  = 1'b0;
  logic [15:0] link_data = '0;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic [23:0] pnl_data;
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
    .link_valid  (1'b0),
    .link_ctrl   (1'b0),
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

  tcon_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit core_running = 1'b1;
  bit link_running = 1'b0;

  always begin
    #(CORE_HALF_NS);
    if (core_running) core_clk = ~core_clk;
  end

  always begin
    #(LINK_HALF_NS);
    if (link_running) link_clk = ~link_clk;
  end

  // ==========================================================================
  // Checks after the exit
  // ==========================================================================

  int  errors   = 0;
  bit  exited   = 1'b0;
  int  rclk_low = 0;

  task automatic error(string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  // The returned clock stays low while the FIFO is in reset and for 16
  // link cycles after it
  int rclk_edges_in_reset = 0;
  always @(posedge link_rclk) begin
    if (exited && (dut.u_core.link_rst_n !== 1'b1)) rclk_edges_in_reset++;
  end

  // A macro access in the cycle before or after its BIST enable changes
  int rule_breaks = 0;
  logic [10:0] bist_en_prev = '0;
  always @(posedge core_clk) begin
    logic [10:0] bist_en_now;
    logic [10:0] access_now;
    bist_en_now = {dut.u_core.u_frame_store.g_bank[0].u_bank.macro_bist_en,
                   dut.u_core.u_frame_store.g_bank[1].u_bank.macro_bist_en,
                   dut.u_core.u_frame_store.g_bank[2].u_bank.macro_bist_en,
                   dut.u_core.u_frame_store.g_bank[3].u_bank.macro_bist_en,
                   dut.u_core.u_frame_store.g_bank[4].u_bank.macro_bist_en,
                   dut.u_core.u_frame_store.g_bank[5].u_bank.macro_bist_en,
                   dut.u_core.u_overdrive.g_table[0].u_table.macro_bist_en,
                   dut.u_core.u_overdrive.g_table[1].u_table.macro_bist_en,
                   dut.u_core.u_overdrive.g_table[2].u_table.macro_bist_en,
                   dut.u_core.u_dimming.u_histogram.macro_bist_en,
                   dut.u_core.u_panel.u_line_buffer.macro_bist_en};
    access_now  = {dut.u_core.u_frame_store.g_bank[0].u_bank.access_now,
                   dut.u_core.u_frame_store.g_bank[1].u_bank.access_now,
                   dut.u_core.u_frame_store.g_bank[2].u_bank.access_now,
                   dut.u_core.u_frame_store.g_bank[3].u_bank.access_now,
                   dut.u_core.u_frame_store.g_bank[4].u_bank.access_now,
                   dut.u_core.u_frame_store.g_bank[5].u_bank.access_now,
                   dut.u_core.u_overdrive.g_table[0].u_table.access_now,
                   dut.u_core.u_overdrive.g_table[1].u_table.access_now,
                   dut.u_core.u_overdrive.g_table[2].u_table.access_now,
                   dut.u_core.u_dimming.u_histogram.access_now,
                   dut.u_core.u_panel.u_line_buffer.access_now};
    if ((bist_en_now !== bist_en_prev) && ((access_now & (bist_en_now ^ bist_en_prev)) != '0)) begin
      rule_breaks++;
      if (rule_breaks <= 3)
        $display("BENCH ERROR at %0t: macro access while BIST_EN changes (enables %b, access %b)", $time,
                 bist_en_now, access_now);
    end
    bist_en_prev = bist_en_now;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string scenario = "ordered";

  task automatic spi_read(logic [14:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  initial begin
    logic [15:0] status;
    logic [15:0] fails;
    void'($value$plusargs("scenario=%s", scenario));
    $display("test_exit_tb: scenario %s", scenario);

    // Power-up in test mode with reset
    #1000;
    rst_n = 1'b1;

    // Shift and capture cycles, then the tester stops the clock low
    scan_en = 1'b1;
    repeat (20) @(negedge core_clk);
    scan_en = 1'b0;
    repeat (2) @(negedge core_clk);
    scan_en = 1'b1;
    repeat (20) @(negedge core_clk);
    core_running = 1'b0;
    #(2 * CORE_HALF_NS);

    // The last load left two BIST stages enabled with an access pending,
    // which test mode keeps off the macros
    dut.u_core.u_frame_store.g_bank[0].u_bank.u_bist_stage.bus_q = '{active: 1'b1, enable: 1'b1, read: 1'b1,
                                                                        default: '0};
    dut.u_core.u_overdrive.g_table[1].u_table.u_bist_stage.bus_q = '{active: 1'b1, enable: 1'b1, write: 1'b1,
                                                                       default: '0};
    #100;

    // Exit
    case (scenario)
      // The session as the plan lists it: scan_en is not named, so it
      // stays as the last unload left it
      "plan": begin
        rst_n = 1'b0;
        #100;
        test_mode = 1'b0;
      end
      // scan_en low, reset low, then test mode off
      "ordered": begin
        scan_en = 1'b0;
        rst_n   = 1'b0;
        #100;
        test_mode = 1'b0;
      end
      // Test mode off with the reset high, the clock restarted, reset after
      "live": begin
        scan_en   = 1'b0;
        #100;
        test_mode = 1'b0;
      end
      default: $fatal(1, "test_exit_tb: no scenario %s", scenario);
    endcase
    exited       = 1'b1;
    core_running = 1'b1;
    link_running = 1'b1;
    if (scenario == "live") begin
      repeat (4) @(posedge core_clk);
      rst_n = 1'b0;
    end
    #1000;
    rst_n = 1'b1;

    // Function: BIST over SPI
    #2000;
    u_spi.write(REG_COMMAND, CMD_BIST_START);
    do begin
      #20000;
      spi_read(REG_STATUS, status);
    end while (!status[ST_BIST_DONE] && $time < 2_000_000);
    spi_read(REG_BIST_FAIL, fails);
    $display("test_exit_tb: status 0x%04h, failing macros 0x%04h", status, fails);
    if (!status[ST_BIST_DONE]) error("BIST did not finish");
    else if (!status[ST_BIST_PASS] || fails != 16'h0000) error($sformatf("BIST failed, macros 0x%04h", fails));
    if (rclk_edges_in_reset != 0)
      error($sformatf("link_rclk rose %0d times while the link side was in reset", rclk_edges_in_reset));
    if (rule_breaks != 0)
      error($sformatf("%0d macro accesses in a cycle where BIST_EN changed", rule_breaks));

    $display("test_exit_tb: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL");
    $finish;
  end

endmodule
