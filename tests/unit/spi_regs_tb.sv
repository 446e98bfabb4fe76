// ----------------------------------------------------------------------------
// spi_regs_tb.sv   SPI slave and register file over serial transfers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module spi_regs_tb;

  localparam real CORE_PERIOD = 11.765;
  localparam real SPI_HALF    = 50.0;

  // ==========================================================================
  // Clocks, resets and the units
  // ==========================================================================

  logic         core_clk;
  logic         rst_n;
  logic         core_rst_n;
  logic         spi_sclk;
  logic         spi_cs_n;
  logic         spi_mosi;
  logic         spi_miso;
  logic         req_toggle;
  logic         req_write;
  logic [14:0]  req_addr;
  logic [15:0]  req_wdata;
  logic         ack_toggle;
  logic [15:0]  ack_rdata;
  logic         od_enable;
  logic         od_bypass;
  logic [8:0]   vtotal;
  logic [7:0]   vactive;
  logic         od_swap;
  logic         bist_start;
  logic         link_reset_req;
  logic         core_reset_req;
  logic [9:0]   status_in;
  logic         core_in_reset;
  logic         crc_error_pulse;
  logic         framing_error_pulse;
  logic         frame_accept_pulse;
  logic         abort_pulse;
  logic [10:0]  bist_fail_map;
  logic [127:0] level_flat;
  logic         tbl_wr_req;
  logic [1:0]   tbl_wr_color;
  logic [7:0]   tbl_wr_cell;
  logic         tbl_wr_high;
  logic [15:0]  tbl_wr_data;
  logic         tbl_wr_ack;
  logic         rd_req;
  logic [8:0]   rd_index;
  logic         rd_ack;
  logic [15:0]  rd_data;
  int           errors;
  int           transfers;

  logic core_clock_run;

  // The core clock can be stopped low to hold back the register file
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      if (core_clock_run || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  // Core reset released through two stages, as in the core
  logic core_release;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release <= 1'b0;
      core_rst_n   <= 1'b0;
    end else begin
      core_release <= 1'b1;
      core_rst_n   <= core_release;
    end
  end

  spi_slave u_spi (
    .spi_sclk   (spi_sclk),
    .spi_rst_n  (rst_n),
    .test_mode  (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  // Status inputs in STATUS bit order, core_in_reset modelled below
  reg_file u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .req_toggle          (req_toggle),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .od_enable           (od_enable),
    .od_bypass           (od_bypass),
    .vtotal              (vtotal),
    .vactive             (vactive),
    .od_swap             (od_swap),
    .bist_start          (bist_start),
    .link_reset_req      (link_reset_req),
    .core_reset_req      (core_reset_req),
    .store_valid         (status_in[0]),
    .link_frame          (status_in[1]),
    .bist_busy           (status_in[2]),
    .bist_done           (status_in[3]),
    .bist_pass           (status_in[4]),
    .od_set              (status_in[5]),
    .hist_valid          (status_in[6]),
    .link_in_reset       (status_in[8]),
    .core_in_reset       (core_in_reset),
    .crc_error_pulse     (crc_error_pulse),
    .framing_error_pulse (framing_error_pulse),
    .frame_accept_pulse  (frame_accept_pulse),
    .abort_pulse         (abort_pulse),
    .bist_fail_map       (bist_fail_map),
    .level_flat          (level_flat),
    .tbl_wr_req          (tbl_wr_req),
    .tbl_wr_color        (tbl_wr_color),
    .tbl_wr_cell         (tbl_wr_cell),
    .tbl_wr_high         (tbl_wr_high),
    .tbl_wr_data         (tbl_wr_data),
    .tbl_wr_ack          (tbl_wr_ack),
    .rd_req              (rd_req),
    .rd_index            (rd_index),
    .rd_ack              (rd_ack),
    .rd_data             (rd_data)
  );

  task automatic fail_check(input string message);
    $error("%s", message);
    errors++;
  endtask

  // ==========================================================================
  // Core reset status: follows the request and stays for a set time
  // ==========================================================================

  int core_reset_hold;
  int core_reset_left;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset   <= 1'b0;
      core_reset_left <= 0;
    end else if (core_reset_req) begin
      core_in_reset   <= 1'b1;
      core_reset_left <= core_reset_hold;
    end else if (core_reset_left > 0) begin
      core_reset_left <= core_reset_left - 1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // ==========================================================================
  // Overdrive table stub: takes a one-cycle request, acks 2 to 4 cycles later
  // ==========================================================================

  logic [16:0] table_log [$];
  logic [14:0] table_log_addr [$];
  int          table_wait;
  logic        table_busy;
  logic        ack_toggle_prev;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_wr_ack <= 1'b0;
      table_busy <= 1'b0;
      table_wait <= 0;
    end else begin
      tbl_wr_ack <= 1'b0;
      ack_toggle_prev <= ack_toggle;
      if ((table_busy || tbl_wr_req) && ack_toggle != ack_toggle_prev) begin
        fail_check("SPI acknowledged before the table write");
      end
      if (tbl_wr_req && table_busy) begin
        fail_check("table request longer than one cycle or while one is pending");
      end
      if (tbl_wr_req) begin
        table_busy <= 1'b1;
        table_wait <= $urandom_range(1, 3);
        table_log.push_back({1'b0, tbl_wr_data});
        table_log_addr.push_back({4'b0010, tbl_wr_color, tbl_wr_cell, tbl_wr_high});
      end else if (table_busy && table_wait > 0) begin
        table_wait <= table_wait - 1;
      end else if (table_busy) begin
        tbl_wr_ack <= 1'b1;
        table_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Histogram stub: answers after a variable delay, forgets in core reset
  // ==========================================================================

  int          hist_delay_min;
  int          hist_delay_max;
  int          hist_wait;
  logic        hist_pending;
  logic [8:0]  hist_pending_index;
  int          hist_requests [$];

  function automatic logic [15:0] hist_model(input logic [8:0] index);
    return 16'(index * 16'h9E37 + 16'h1234);
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_ack       <= 1'b0;
      rd_data      <= '0;
      hist_pending <= 1'b0;
      hist_wait    <= 0;
    end else begin
      rd_ack <= 1'b0;
      if (core_in_reset) begin
        hist_pending <= 1'b0;
      end else if (rd_req) begin
        if (hist_pending) begin
          fail_check("second histogram fetch while one is outstanding");
        end
        hist_pending       <= 1'b1;
        hist_pending_index <= rd_index;
        hist_wait          <= $urandom_range(hist_delay_min, hist_delay_max);
        hist_requests.push_back(int'(rd_index));
      end else if (hist_pending && hist_wait > 0) begin
        hist_wait <= hist_wait - 1;
      end else if (hist_pending) begin
        rd_ack       <= 1'b1;
        rd_data      <= hist_model(hist_pending_index);
        hist_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Command pulse monitor
  // ==========================================================================

  int od_swap_count;
  int bist_start_count;
  int link_reset_width;
  int core_reset_width;
  int link_reset_count;
  int core_reset_count;
  int link_reset_run;
  int core_reset_run;

  always @(posedge core_clk) begin
    if (od_swap) begin
      od_swap_count++;
    end
    if (bist_start) begin
      bist_start_count++;
    end
    if (link_reset_req) begin
      link_reset_run++;
    end else if (link_reset_run > 0) begin
      link_reset_width = link_reset_run;
      link_reset_count++;
      link_reset_run = 0;
    end
    if (core_reset_req) begin
      core_reset_run++;
    end else if (core_reset_run > 0) begin
      core_reset_width = core_reset_run;
      core_reset_count++;
      core_reset_run = 0;
    end
  end

  // ==========================================================================
  // SPI master at 10 MHz
  // ==========================================================================

  task automatic spi_clock(input logic mosi, input logic check_low, output logic miso);
    spi_mosi = mosi;
    #(SPI_HALF * 1ns);
    miso = spi_miso;
    if (check_low && spi_miso !== 1'b0) begin
      fail_check("spi_miso not low outside the read data");
    end
    spi_sclk = 1'b1;
    #(SPI_HALF * 1ns);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_begin();
    #(($urandom_range(0, 11765) * 1ps));
    spi_cs_n = 1'b0;
  endtask

  task automatic spi_end();
    #(SPI_HALF * 1ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    transfers++;
    #1ps;
    if (spi_miso !== 1'b0) begin
      fail_check("spi_miso not low after the transfer");
    end
    #(250ns);
  endtask

  task automatic spi_write(input logic [14:0] addr, input logic [15:0] data);
    logic [31:0] frame;
    logic        miso;

    frame = {1'b0, addr, data};
    spi_begin();
    for (int i = 31; i >= 0; i--) begin
      spi_clock(frame[i], 1'b1, miso);
    end
    spi_end();
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [15:0] data);
    logic [15:0] command;
    logic        miso;

    command = {1'b1, addr};
    spi_begin();
    for (int i = 15; i >= 0; i--) begin
      spi_clock(command[i], 1'b1, miso);
    end
    for (int i = 0; i < 8; i++) begin
      spi_clock($urandom_range(0, 1), 1'b1, miso);
    end
    for (int i = 15; i >= 0; i--) begin
      spi_clock($urandom_range(0, 1), 1'b0, miso);
      data[i] = miso;
    end
    spi_end();
  endtask

  task automatic expect_read(input logic [14:0] addr, input logic [15:0] expected, input string name);
    logic [15:0] data;

    spi_read(addr, data);
    if (data !== expected) begin
      $error("%s: read %04h at %04h, expected %04h", name, data, addr, expected);
      errors++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Expected register contents
  // ==========================================================================

  localparam logic [14:0] ID             = 15'h0000;
  localparam logic [14:0] CONTROL        = 15'h0001;
  localparam logic [14:0] COMMAND        = 15'h0002;
  localparam logic [14:0] STATUS         = 15'h0003;
  localparam logic [14:0] VTOTAL         = 15'h0004;
  localparam logic [14:0] VACTIVE        = 15'h0005;
  localparam logic [14:0] CRC_ERRORS     = 15'h0006;
  localparam logic [14:0] FRAMING_ERRORS = 15'h0007;
  localparam logic [14:0] FRAME_COUNT    = 15'h0008;
  localparam logic [14:0] ABORT_COUNT    = 15'h0009;
  localparam logic [14:0] BIST_FAIL      = 15'h000A;
  localparam logic [14:0] HIST_INDEX     = 15'h000B;
  localparam logic [14:0] HIST_DATA      = 15'h000C;
  localparam logic [14:0] REVISION       = 15'h000D;
  localparam logic [14:0] PERCENTILE     = 15'h0010;

  localparam logic [15:0] REVISION_VALUE = 16'h0010;

  logic [15:0] expect_control;
  logic [15:0] expect_vtotal;
  logic [15:0] expect_vactive;
  int          event_count [4];

  function automatic logic [15:0] expect_status(input logic hist_ready);
    return {6'd0, core_in_reset, status_in[8], hist_ready, status_in[6:0]};
  endfunction

  task automatic check_configuration(input string name);
    expect_read(CONTROL, expect_control, name);
    expect_read(VTOTAL, expect_vtotal, name);
    expect_read(VACTIVE, expect_vactive, name);
    if ({od_bypass, od_enable} !== expect_control[1:0] || vtotal !== expect_vtotal[8:0] ||
        vactive !== expect_vactive[7:0]) begin
      fail_check({name, ": configuration outputs differ from the registers"});
    end
  endtask

  task automatic check_counters(input string name);
    expect_read(CRC_ERRORS, 16'(event_count[0] > 65535 ? 65535 : event_count[0]), name);
    expect_read(FRAMING_ERRORS, 16'(event_count[1] > 65535 ? 65535 : event_count[1]), name);
    expect_read(FRAME_COUNT, 16'(event_count[2] > 65535 ? 65535 : event_count[2]), name);
    expect_read(ABORT_COUNT, 16'(event_count[3] > 65535 ? 65535 : event_count[3]), name);
  endtask

  task automatic pulse_events(input int counts [4]);
    int longest;

    longest = 0;
    for (int k = 0; k < 4; k++) begin
      if (counts[k] > longest) begin
        longest = counts[k];
      end
    end
    for (int n = 0; n < longest; n++) begin
      @(negedge core_clk);
      crc_error_pulse     = (n < counts[0]);
      framing_error_pulse = (n < counts[1]);
      frame_accept_pulse  = (n < counts[2]);
      abort_pulse         = (n < counts[3]);
    end
    @(negedge core_clk);
    crc_error_pulse     = 1'b0;
    framing_error_pulse = 1'b0;
    frame_accept_pulse  = 1'b0;
    abort_pulse         = 1'b0;
    for (int k = 0; k < 4; k++) begin
      event_count[k] += counts[k];
    end
  endtask

  task automatic wait_hist_ready(input string name);
    logic [15:0] status;
    int          polls;

    polls = 0;
    do begin
      spi_read(STATUS, status);
      polls++;
    end while (!status[7] && polls < 50);
    if (!status[7]) begin
      fail_check({name, ": hist_ready never set"});
    end
  endtask

  task automatic reset_chip();
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    #(100ns);
    rst_n = 1'b0;
    #(300ns);
    rst_n = 1'b1;
    #(100ns);
    expect_control = 16'h0002;
    expect_vtotal  = 16'd268;
    expect_vactive = 16'd240;
    event_count    = '{0, 0, 0, 0};
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [15:0] data;
    logic [15:0] previous;
    logic [14:0] addr;
    logic        miso;
    int          counts [4];
    int          table_expected;
    int          swaps;
    int          starts;

    errors              = 0;
    core_clock_run      = 1'b1;
    rst_n               = 1'b0;
    spi_sclk            = 1'b0;
    spi_cs_n            = 1'b1;
    spi_mosi            = 1'b0;
    status_in           = '0;
    crc_error_pulse     = 1'b0;
    framing_error_pulse = 1'b0;
    frame_accept_pulse  = 1'b0;
    abort_pulse         = 1'b0;
    bist_fail_map       = '0;
    level_flat          = '0;
    core_reset_hold     = 3;
    hist_delay_min      = 1;
    hist_delay_max      = 60;
    #(137ns);
    reset_chip();

    // First transfer straight after reset: a read
    expect_read(ID, 16'h7C0D, "first transfer after reset");

    // Reset values
    check_configuration("reset values");
    check_counters("reset values");
    expect_read(STATUS, expect_status(1'b0), "reset status");
    expect_read(BIST_FAIL, 16'd0, "reset BIST_FAIL");
    expect_read(HIST_INDEX, 16'd0, "reset HIST_INDEX");
    expect_read(HIST_DATA, 16'd0, "reset HIST_DATA");
    expect_read(REVISION, REVISION_VALUE, "reset REVISION");
    if (od_swap_count != 0 || bist_start_count != 0 || link_reset_count != 0 || core_reset_count != 0) begin
      fail_check("command outputs active after reset");
    end

    // Read-write registers
    for (int n = 0; n < 6; n++) begin
      data = 16'($urandom);
      spi_write(CONTROL, data);
      expect_control = {14'd0, data[1:0]};
      data = 16'($urandom);
      spi_write(VTOTAL, data);
      expect_vtotal = {7'd0, data[8:0]};
      data = 16'($urandom);
      spi_write(VACTIVE, data);
      expect_vactive = {8'd0, data[7:0]};
      check_configuration("read-write registers");
    end
    spi_write(CONTROL, 16'h0002);
    expect_control = 16'h0002;

    // Status, fail map and percentile levels
    for (int n = 0; n < 4; n++) begin
      status_in     = 10'($urandom) & 10'h17F;
      bist_fail_map = 11'($urandom);
      level_flat    = {$urandom, $urandom, $urandom, $urandom};
      expect_read(STATUS, expect_status(1'b0), "STATUS");
      expect_read(BIST_FAIL, {5'd0, bist_fail_map}, "BIST_FAIL");
      for (int z = 0; z < 16; z++) begin
        expect_read(PERCENTILE + 15'(z), {8'd0, level_flat[8*z +: 8]}, "PERCENTILE");
      end
    end
    status_in = '0;

    // Read-only and unmapped addresses ignore writes and unmapped ones read 0
    for (int n = 0; n < 19; n++) begin
      addr = (n == 0)  ? ID :
             (n == 1)  ? STATUS :
             (n == 2)  ? CRC_ERRORS :
             (n == 3)  ? FRAMING_ERRORS :
             (n == 4)  ? FRAME_COUNT :
             (n == 5)  ? ABORT_COUNT :
             (n == 6)  ? BIST_FAIL :
             (n == 7)  ? HIST_DATA :
             (n == 8)  ? REVISION :
             (n == 9)  ? 15'h000F :
             (n == 10) ? 15'h0010 :
             (n == 11) ? 15'h001F :
             (n == 12) ? 15'h0020 :
             (n == 13) ? 15'h0FFF :
             (n == 14) ? 15'h1600 :
             (n == 15) ? 15'h17FF :
             (n == 16) ? 15'h1800 :
             (n == 17) ? 15'h000E : 15'h7FFF;
      spi_write(addr, 16'hFFFF);
    end
    expect_read(ID, 16'h7C0D, "ID after writes");
    expect_read(REVISION, REVISION_VALUE, "REVISION after writes");
    check_configuration("after read-only writes");
    check_counters("after read-only writes");
    expect_read(HIST_INDEX, 16'd0, "HIST_INDEX after read-only writes");
    expect_read(HIST_DATA, 16'd0, "HIST_DATA after read-only writes");
    expect_read(COMMAND, 16'd0, "COMMAND reads 0");
    expect_read(15'h000E, 16'd0, "unmapped");
    expect_read(15'h000F, 16'd0, "unmapped");
    expect_read(15'h0020, 16'd0, "unmapped");
    expect_read(15'h0110, 16'd0, "unmapped");
    expect_read(15'h0FFF, 16'd0, "unmapped");
    expect_read(15'h1000, 16'd0, "table reads 0");
    expect_read(15'h15FF, 16'd0, "table reads 0");
    expect_read(15'h4003, 16'd0, "unmapped");
    expect_read(15'h7FFF, 16'd0, "unmapped");
    if (table_log.size() != 0) begin
      fail_check("a write outside the table range reached the overdrive port");
    end

    // Counters
    counts = '{3, 17, 250, 1};
    pulse_events(counts);
    check_counters("counters");
    counts = '{65540, 65535 - 17 - 100, 65300, 0};
    pulse_events(counts);
    check_counters("counters near and at saturation");
    counts = '{5, 200, 5, 2};
    pulse_events(counts);
    check_counters("counters after saturation");

    // Commands
    spi_write(COMMAND, 16'h0001);
    core_cycles(40);
    if (od_swap_count != 1 || bist_start_count != 0 || link_reset_count != 0 || core_reset_count != 0) begin
      fail_check("od_swap is not a single pulse");
    end
    spi_write(COMMAND, 16'h0002);
    core_cycles(40);
    if (link_reset_count != 1 || link_reset_width != 16 || core_reset_count != 0) begin
      $error("link_reset: %0d requests, width %0d", link_reset_count, link_reset_width);
      errors++;
    end
    spi_write(COMMAND, 16'h0004);
    core_cycles(40);
    if (core_reset_count != 1 || core_reset_width != 16 || link_reset_count != 1) begin
      $error("core_reset: %0d requests, width %0d", core_reset_count, core_reset_width);
      errors++;
    end
    check_configuration("configuration kept over soft resets");
    expect_read(REVISION, REVISION_VALUE, "REVISION after soft resets");
    check_counters("counters kept over soft resets");

    spi_write(CONTROL, 16'h0003);
    expect_control = 16'h0003;
    spi_write(COMMAND, 16'h0008);
    core_cycles(5);
    expect_control = 16'h0002;
    check_configuration("bist_start clears od_enable");
    if (bist_start_count != 1) begin
      fail_check("bist_start is not a single pulse");
    end

    spi_write(CONTROL, 16'h0001);
    expect_control = 16'h0001;
    status_in[2] = 1'b1;
    spi_write(COMMAND, 16'h0008);
    core_cycles(5);
    check_configuration("bist_start ignored during a run");
    if (bist_start_count != 1) begin
      fail_check("bist_start during a run was not ignored");
    end
    status_in[2] = 1'b0;

    spi_write(COMMAND, 16'h000F);
    core_cycles(40);
    check_configuration("bist_start with core_reset");
    if (bist_start_count != 1 || od_swap_count != 1 || core_reset_count != 2 || link_reset_count != 2 ||
        link_reset_width != 16 || core_reset_width != 16) begin
      fail_check("COMMAND with core_reset let a pulse through");
    end

    // Table writes, with a held request and one ack each
    table_expected = 0;
    for (int n = 0; n < 24; n++) begin
      addr = 15'h1000 + 15'($urandom_range(0, 15'h5FF));
      if (n < 6) begin
        addr = (n == 0) ? 15'h1000 :
               (n == 1) ? 15'h11FF :
               (n == 2) ? 15'h1200 :
               (n == 3) ? 15'h13FF :
               (n == 4) ? 15'h1400 : 15'h15FF;
      end
      data = 16'($urandom);
      spi_write(addr, data);
      core_cycles(10);
      if (table_log.size() != table_expected + 1) begin
        $error("table write %04h: %0d writes seen, expected %0d", addr, table_log.size(), table_expected + 1);
        errors++;
      end else if (table_log_addr[table_expected] !== addr || table_log[table_expected] !== {1'b0, data}) begin
        $error("table write %04h %04h seen as %04h %04h", addr, data, table_log_addr[table_expected],
               table_log[table_expected][15:0]);
        errors++;
      end
      table_expected = table_log.size();
    end
    status_in[2] = 1'b1;
    spi_write(15'h1234, 16'hBEEF);
    status_in[2] = 1'b0;
    spi_write(15'h1600, 16'hBEEF);
    spi_write(15'h0FFF, 16'hBEEF);
    core_cycles(10);
    if (table_log.size() != table_expected) begin
      fail_check("table write during BIST or outside the tables was not dropped");
    end
    expect_read(ID, 16'h7C0D, "access after a dropped table write");

    // Histogram streaming from the end of the table
    spi_write(HIST_INDEX, 16'hFFFF & 16'd509);
    wait_hist_ready("histogram stream");
    for (int n = 0; n < 6; n++) begin
      expect_read(HIST_DATA, hist_model(9'(509 + n)), "histogram stream");
    end
    expect_read(HIST_INDEX, 16'd3, "HIST_INDEX after the stream wrapped");
    expect_read(STATUS, expect_status(1'b1), "hist_ready after the stream");

    // Slow fetch: HIST_DATA returns the previous count and does not advance
    hist_delay_min = 2000;
    hist_delay_max = 2500;
    spi_write(HIST_INDEX, 16'd100);
    expect_read(STATUS, expect_status(1'b0), "hist_ready clear while fetching");
    expect_read(HIST_DATA, hist_model(9'd3), "HIST_DATA before the fetch completes");
    expect_read(HIST_INDEX, 16'd100, "HIST_INDEX held while fetching");
    wait_hist_ready("slow fetch");
    expect_read(HIST_DATA, hist_model(9'd100), "slow fetch");

    // Index written again during a fetch: the first answer is stale
    wait_hist_ready("before the stale fetch");
    hist_requests.delete();
    spi_write(HIST_INDEX, 16'd200);
    spi_write(HIST_INDEX, 16'd300);
    wait_hist_ready("stale fetch");
    expect_read(HIST_DATA, hist_model(9'd300), "index written during a fetch");
    if (hist_requests.size() < 2 || hist_requests[0] != 200 || hist_requests[1] != 300) begin
      fail_check("fetch order after an index write during a fetch");
    end

    // Core reset during a fetch: HIST_DATA reads 0, the fetch is repeated
    wait_hist_ready("before the core reset");
    core_reset_hold = 1200;
    spi_write(HIST_INDEX, 16'd400);
    spi_write(COMMAND, 16'h0004);
    expect_read(STATUS, expect_status(1'b0), "status in core reset");
    expect_read(HIST_DATA, 16'd0, "HIST_DATA in core reset");
    spi_write(15'h1002, 16'h1234);
    core_cycles(10);
    if (table_log.size() != table_expected) begin
      fail_check("table write during a core reset was not dropped");
    end
    wait (!core_in_reset);
    hist_delay_min = 1;
    hist_delay_max = 60;
    wait_hist_ready("after the core reset");
    expect_read(HIST_DATA, hist_model(9'd400), "fetch repeated after the core reset");
    core_reset_hold = 3;

    // A read the register file has not answered by the end of the
    // turnaround returns 0, and the next transfer is answered again
    core_clock_run = 1'b0;
    expect_read(ID, 16'd0, "read with the core clock stopped");
    core_clock_run = 1'b1;
    core_cycles(10);
    expect_read(ID, 16'h7C0D, "read after the core clock restarted");
    check_configuration("after the core clock restarted");

    // Aborted transfers
    spi_begin();
    for (int i = 0; i < 20; i++) begin
      spi_clock(1'b0, 1'b1, miso);
    end
    spi_end();
    spi_begin();
    for (int i = 0; i < 30; i++) begin
      spi_clock((i == 0) ? 1'b1 : 1'b0, i < 24, miso);
    end
    spi_end();
    check_configuration("after aborted transfers");

    // Reset in the middle of a transfer, then a write as the first transfer
    spi_begin();
    for (int i = 0; i < 10; i++) begin
      spi_clock(1'b1, 1'b1, miso);
    end
    reset_chip();
    spi_write(VACTIVE, 16'd77);
    expect_vactive = 16'd77;
    check_configuration("first transfer after a reset in mid-transfer");
    check_counters("counters after reset");
    expect_read(REVISION, REVISION_VALUE, "REVISION after a reset in mid-transfer");

    if (errors == 0) begin
      $display("%0d transfers checked by %0t", transfers, $time);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
