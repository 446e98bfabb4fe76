// ----------------------------------------------------------------------------
// tcon_tb.sv   Self-checking testbench of the padded chip
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcon_tb;
  import tcon_ref_pkg::*;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [14:0] REG_ID             = 15'h0000;
  localparam logic [14:0] REG_CONTROL        = 15'h0001;
  localparam logic [14:0] REG_COMMAND        = 15'h0002;
  localparam logic [14:0] REG_STATUS         = 15'h0003;
  localparam logic [14:0] REG_VTOTAL         = 15'h0004;
  localparam logic [14:0] REG_VACTIVE        = 15'h0005;
  localparam logic [14:0] REG_CRC_ERRORS     = 15'h0006;
  localparam logic [14:0] REG_FRAMING_ERRORS = 15'h0007;
  localparam logic [14:0] REG_FRAME_COUNT    = 15'h0008;
  localparam logic [14:0] REG_ABORT_COUNT    = 15'h0009;
  localparam logic [14:0] REG_BIST_FAIL      = 15'h000A;
  localparam logic [14:0] REG_HIST_INDEX     = 15'h000B;
  localparam logic [14:0] REG_HIST_DATA      = 15'h000C;
  localparam logic [14:0] REG_REVISION       = 15'h000D;
  localparam logic [14:0] REG_PERCENTILE     = 15'h0010;
  localparam logic [14:0] REG_OD_TABLE       = 15'h1000;

  localparam logic [15:0] CMD_OD_SWAP    = 16'h0001;
  localparam logic [15:0] CMD_LINK_RESET = 16'h0002;
  localparam logic [15:0] CMD_CORE_RESET = 16'h0004;
  localparam logic [15:0] CMD_BIST_START = 16'h0008;

  // Revision of release 1.1
  localparam logic [15:0] REVISION = 16'h0010;

  localparam int ST_STORE_VALID = 0;
  localparam int ST_BIST_BUSY   = 2;
  localparam int ST_BIST_DONE   = 3;
  localparam int ST_BIST_PASS   = 4;

  // Workload figures from the specification
  localparam longint FRAME_LINK_CYCLES_LIMIT = 144000;

  // ==========================================================================
  // Chip and bench models
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] link_data;
  logic        link_valid;
  logic        link_ctrl;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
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

  tcon_link_model u_link (
    .link_clk    (link_clk),
    .link_rclk   (link_rclk),
    .link_credit (link_credit),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ctrl   (link_ctrl)
  );

  tcon_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  tcon_panel_monitor u_panel (
    .pnl_clk  (pnl_clk),
    .pnl_data (pnl_data),
    .pnl_hs   (pnl_hs),
    .pnl_vs   (pnl_vs),
    .pnl_de   (pnl_de)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period = 11.765;
  real    link_period = 11.429;
  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("link_period_ns=%f", link_period));
    u_panel.clock_period = core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The link clock starts off the core clock's edges
  initial begin
    #3.1;
    forever begin
      #(link_period / 2.0);
      link_clk = ~link_clk;
    end
  end

  // ==========================================================================
  // Display state
  // ==========================================================================

  typedef enum int {NO_FRAME, LINK_FRAME, STORE_FRAME} shown_t;

  tcon_model   model;
  shown_t      shown = NO_FRAME;
  link_frame_t shown_frame;
  int          last_shown_id = -1;
  int          last_completed_id = -1;
  int          shown_done_id = -1;
  int          first_link_frame = 0;
  int          tolerated_below_id = 0;
  int          tolerant_frames = 0;
  bit          frame_tolerant = 0;
  bit          frame_blacked = 0;
  int          frames_checked = 0;
  int          link_frames_shown = 0;
  int          store_frames_shown = 0;
  int          blacked_frames = 0;
  int          blacked_line = -1;
  int          lines_checked = 0;
  int          checked_line = -1;
  bit          expect_input_shown = 0;
  int          overdriven [int];
  event        line_checked;
  bit          verbose = 0;

  // ==========================================================================
  // Results and watchdog
  // ==========================================================================

  string test_name = "workload";
  int    errors = 0;
  string first_error = "";
  real   deadline_ns = 1.0e9;
  real   run_limit_us = 100000.0;
  string waiting_for = "start";

  task automatic finish_run();
    int problems;
    problems = errors + u_panel.timing_errors + u_spi.miso_violations + u_link.credit_overflows;
    core_cycles = longint'($realtime / core_period);
    $display("SUMMARY %s: %0d core cycles, %0d frames checked (%0d link, %0d store), %0d lines, %0d errors",
             test_name, core_cycles, frames_checked, link_frames_shown, store_frames_shown, lines_checked, problems);
    $display("FIGURE cycles %0d", core_cycles);
    if (problems == 0)
      $display("BENCH PASS");
    else begin
      if (first_error == "")
        first_error = $sformatf("%0d panel timing, %0d miso, %0d credit errors", u_panel.timing_errors,
                                u_spi.miso_violations, u_link.credit_overflows);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  function automatic void error(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("ERROR %0t %s", $time, message);
  endfunction

  task automatic fatal(string message);
    error(message);
    finish_run();
  endtask

  function automatic void expect_within(real microseconds, string what);
    deadline_ns = $realtime + microseconds * 1000.0;
    waiting_for = what;
  endfunction

  function automatic void end_of_wait();
    deadline_ns = run_limit_us * 1000.0;
    waiting_for = "end of run";
  endfunction

  always begin
    #1000;
    if ($realtime > deadline_ns)
      fatal($sformatf("watchdog: no %s by %0.1f us", waiting_for, deadline_ns / 1000.0));
    if (errors > 50)
      fatal(first_error);
  end

  // ==========================================================================
  // Display checker
  // ==========================================================================

  function automatic void classify_frame();
    int newest;
    newest = -1;
    foreach (u_link.started[i])
      if (u_link.started[i].id > last_shown_id)
        newest = i;

    // A link frame is shown after the one whose data started last; earlier ones must have been abandoned
    foreach (u_link.started[i])
      if (u_link.started[i].id > last_shown_id && i != newest && !u_link.started[i].aborted
          && u_link.started[i].id >= tolerated_below_id)
        error($sformatf("link frame %0d was sent but never shown", u_link.started[i].id));

    frames_checked++;
    frame_tolerant = tolerant_frames > 0;
    if (tolerant_frames > 0)
      tolerant_frames--;
    frame_blacked = 0;
    blacked_line  = -1;
    if (newest >= 0) begin
      shown         = LINK_FRAME;
      shown_frame   = u_link.started[newest];
      last_shown_id = shown_frame.id;
      link_frames_shown++;
      if (first_link_frame == 0)
        first_link_frame = frames_checked;
      model.accept_link_frame();

      // A frame with fewer lines than VACTIVE is aborted by the next FRAME_START or by underrun
      if (shown_frame.lines < u_panel.vactive)
        frame_tolerant = 1;
      else if (shown_frame.lines != u_panel.vactive)
        error($sformatf("link frame %0d has %0d lines but the panel shows %0d", shown_frame.id, shown_frame.lines,
                        u_panel.vactive));
    end else begin
      shown = STORE_FRAME;
      store_frames_shown++;
    end
    if (verbose)
      $display("NOTE %0t frame %0d: %s %0d", $time, frames_checked, shown == LINK_FRAME ? "link frame" : "store frame",
               shown == LINK_FRAME ? shown_frame.id : store_frames_shown);
  endfunction

  function automatic void check_line();
    int  y;
    int  mismatches;
    y = u_panel.line_number;
    if (y == 0)
      classify_frame();
    if (y != checked_line + 1 && y != 0)
      error($sformatf("panel line %0d follows line %0d", y, checked_line));
    checked_line = y;
    lines_checked++;

    if (shown == LINK_FRAME) begin
      for (int x = 0; x < WIDTH; x++)
        model.line_in[x] = image_pixel(shown_frame.kind, shown_frame.seed, x, y) ^ shown_frame.flip;
      model.link_line(y);
      if (y == 0)
        overdriven[shown_frame.id] = 0;
      for (int x = 0; x < WIDTH; x++)
        if (model.line_out[x] !== model.line_in[x])
          overdriven[shown_frame.id]++;
      if (expect_input_shown)
        for (int x = 0; x < WIDTH; x++)
          if (model.line_out[x] !== model.line_in[x])
            error($sformatf("model overdrives static pixel %0d of line %0d", x, y));
    end else
      model.store_line(y);

    // A tolerated frame may turn black once and stay black (abort)
    mismatches = 0;
    for (int x = 0; x < WIDTH; x++) begin
      logic [23:0] got;
      logic [23:0] expected;
      got      = u_panel.line_pixels[x];
      expected = model.line_out[x];
      if (frame_tolerant && frame_blacked) begin
        if (got !== 24'h0) begin
          mismatches++;
          if (mismatches == 1)
            error($sformatf("frame %0d line %0d pixel %0d: %h after the frame turned black", frames_checked, y, x,
                            got));
        end
      end else if (got !== expected) begin
        if (frame_tolerant && got === 24'h0) begin
          if (!frame_blacked)
            blacked_line = y;
          frame_blacked = 1;
        end
        else begin
          mismatches++;
          if (mismatches <= 3)
            error($sformatf("%s frame %0d (link id %0d) line %0d pixel %0d: got %h expected %h",
                            shown == LINK_FRAME ? "link" : "store", frames_checked, shown_frame.id, y, x, got,
                            expected));
        end
      end
    end

    if (y == u_panel.vactive - 1) begin
      if (frame_blacked)
        blacked_frames++;
      if (shown == LINK_FRAME) begin
        shown_done_id = shown_frame.id;
        if (frame_blacked)
          model.abort_link_frame();
        else begin
          model.complete_link_frame();
          last_completed_id = shown_frame.id;
        end
        if (model.unknown_cells != 0)
          error($sformatf("bench used %0d table cells that were never loaded", model.unknown_cells));
        model.unknown_cells = 0;
      end
    end
  endfunction

  // Waits in the runs follow the checker, so that they see the line it has just taken
  always @(u_panel.line_done) begin
    check_line();
    -> line_checked;
  end

  // ==========================================================================
  // Returned clock stops
  // ==========================================================================

  real rclk_last_fall = 0.0;
  real rclk_low_time = 0.0;
  int  rclk_stops = 0;

  always @(negedge link_rclk)
    rclk_last_fall = $realtime;

  // A low time of more than 4 link periods is a stop, which the receiver sees
  always @(posedge link_rclk)
    if (rclk_last_fall > 0.0 && $realtime - rclk_last_fall > 4.0 * link_period) begin
      rclk_low_time = $realtime - rclk_last_fall;
      rclk_stops++;
    end

  // After a FIFO reset of the given length, link_rclk stays low for 16 more link cycles
  task automatic check_rclk_stop(string what, int stops_before, real reset_ns);
    real minimum;
    minimum = reset_ns + 16.0 * link_period;
    expect_within(20.0, $sformatf("link_rclk to run again after the %s", what));
    while (rclk_stops <= stops_before)
      @(posedge link_clk);
    end_of_wait();
    if (rclk_stops != stops_before + 1)
      error($sformatf("link_rclk stopped %0d times for one %s", rclk_stops - stops_before, what));
    if (rclk_low_time < minimum)
      error($sformatf("link_rclk low for %0.1f ns after the %s, at least %0.1f ns expected", rclk_low_time, what,
                      minimum));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [14:0] address, logic [15:0] data);
    u_spi.write(address, data);
    case (address)
      REG_CONTROL: begin
        model.od_enable = data[0];
        model.od_bypass = data[1];
      end
      REG_COMMAND: begin
        if (data[0]) begin
          if (model.swap_pending)
            error("bench fault: a second od_swap before the first took effect");
          model.swap_pending = 1;
        end
        if (data[3])
          model.od_enable = 0;
      end
      REG_VTOTAL:  u_panel.vtotal_next = int'(data[8:0]);
      REG_VACTIVE: u_panel.vactive_next = int'(data[7:0]);
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [14:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_expect(logic [14:0] address, logic [15:0] expected, string what, logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    u_spi.read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: register 0x%04h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, data,
                      expected, mask));
  endtask

  task automatic table_write(int color, int cell_number, logic [31:0] cell_word);
    for (int half = 0; half < 2; half++) begin
      u_spi.write(REG_OD_TABLE + 15'(color * 512 + cell_number * 2 + half), cell_word[16 * half +: 16]);
      model.write_table(color, cell_number, half, cell_word[16 * half +: 16]);
    end
  endtask

  task automatic load_tables(logic [31:0] seed);
    for (int color = 0; color < 3; color++)
      for (int n = 0; n < 256; n++)
        table_write(color, n, table_cell(seed, color, n));
  endtask

  // Loads the cells that a frame will read over the decoded copy of the frame before it
  task automatic load_cells_for(int kind, logic [31:0] seed, bit invert, int previous_kind, logic [31:0] previous_seed,
                                bit previous_invert, int lines, logic [31:0] table_seed, bit bypass = 1,
                                bit during_burst = 0);
    bit needed [3][256];
    int count;
    foreach (needed[c, n])
      needed[c][n] = 0;
    for (int y = 0; y < lines; y++)
      for (int g = 0; g < GROUPS_PER_LINE; g++) begin
        logic [191:0] group;
        logic [191:0] previous;
        int           bound;
        int           error;
        for (int p = 0; p < 8; p++)
          group[24 * p +: 24] = image_pixel(previous_kind, previous_seed, 8 * g + p, y)
                                ^ (previous_invert ? 24'hFFFFFF : 24'h0);
        previous = codec_decode(codec_encode(group, error), bound);
        for (int p = 0; p < 8; p++) begin
          logic [23:0] current;
          current = image_pixel(kind, seed, 8 * g + p, y) ^ (invert ? 24'hFFFFFF : 24'h0);
          for (int c = 0; c < 3; c++) begin
            int cur;
            int prev;
            cur  = int'(current[16 - 8 * c +: 8]);
            prev = int'(previous[24 * p + 16 - 8 * c +: 8]);
            if (!od_bypassed(cur, prev, bound, bypass))
              needed[c][od_cell_index(cur, prev)] = 1;
          end
        end
      end

    // Started in a burst on request, so that the first writes meet the pixel path's table reads
    count = 0;
    if (during_burst)
      wait_burst_briefly();
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < 256; n++)
        if (needed[c][n]) begin
          table_write(c, n, table_cell(table_seed, c, n));
          count++;
        end
    $display("NOTE loaded %0d table cells", count);
  endtask

  // The next link frame must not complete before the readback ends, or the finished half changes under it
  task automatic check_histogram(string what, int words = HIST_WORDS);
    logic [15:0] data;
    int          wrong;
    int          frames_sent;
    wrong       = 0;
    frames_sent = u_link.finished.size();
    u_spi.write(REG_HIST_INDEX, 16'h0);
    for (int i = 0; i < words; i++) begin
      u_spi.read(REG_HIST_DATA, data);
      if (data !== 16'(model.finished[i])) begin
        wrong++;
        if (wrong <= 3)
          error($sformatf("%s histogram word %0d (zone %0d bin %0d) reads %0d, expected %0d", what, i, i / 32, i % 32,
                          data, model.finished[i]));
      end
    end
    check_levels(what);
    if (u_link.finished.size() != frames_sent)
      error($sformatf("bench fault: the %s readback overlapped the end of the next link frame", what));
  endtask

  // Histogram of a whole link frame as the receiver sends it
  function automatic void frame_histogram(int kind, logic [31:0] seed, int lines, output int counts [HIST_WORDS]);
    foreach (counts[i])
      counts[i] = 0;
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < WIDTH; x++)
        counts[zone_of(x, y) * BINS + bin_of(image_pixel(kind, seed, x, y))]++;
  endfunction

  task automatic check_levels(string what);
    for (int z = 0; z < ZONES; z++)
      reg_expect(REG_PERCENTILE + 15'(z), 16'(model.levels[z]), $sformatf("%s percentile of zone %0d", what, z));
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic chip_reset();
    rst_n = 1'b0;
    u_panel.stop();
    #200;
    model.reset();
    u_panel.vactive_next = 240;
    u_panel.vtotal_next  = 268;
    checked_line         = -1;
    u_panel.start();
    @(posedge core_clk);
    #2;
    rst_n = 1'b1;
    #100;
  endtask

  // After rst_n the panel starts on the first line of vertical blanking of the reset geometry
  task automatic check_first_frame_after_reset();
    expect_within(3000.0, "first active line after reset");
    while (u_panel.first_de_clock < 0)
      #1000;
    if (u_panel.first_de_clock < 28 * 440 - 2 || u_panel.first_de_clock > 28 * 440 + 3)
      error($sformatf("first active pixel %0d pixel clocks after reset, expected %0d", u_panel.first_de_clock,
                      28 * 440));
  endtask

  task automatic set_geometry(int vactive, int vtotal);
    reg_write(REG_VACTIVE, 16'(vactive));
    reg_write(REG_VTOTAL, 16'(vtotal));
  endtask

  // A core reset restarts the panel on line VACTIVE of the registers, which skips the reset frame's blanking
  task automatic start_small(int vactive, int vtotal);
    int clears;
    int stops;
    set_geometry(vactive, vtotal);
    clears = u_link.clears;
    stops  = rclk_stops;
    u_panel.stop();
    u_spi.write(REG_COMMAND, CMD_CORE_RESET);
    expect_within(20.0, "link_rclk to stop and restart");
    while (u_link.clears <= clears || u_link.stopped)
      @(posedge link_clk);
    check_rclk_stop("core reset", stops, 16.0 * core_period);
    checked_line   = -1;
    u_panel.start();
  endtask

  task automatic wait_line(int y, real microseconds = 20000.0);
    expect_within(microseconds, $sformatf("panel line %0d", y));
    do
      @(line_checked);
    while (checked_line != y);
  endtask

  task automatic wait_frames(int count, real microseconds = 40000.0);
    int target;
    target = frames_checked + count;
    expect_within(microseconds, $sformatf("%0d more panel frames", count));
    while (frames_checked < target)
      #1000;
  endtask

  // Until the frame's last line has been shown
  task automatic wait_shown(int id, real microseconds = 40000.0);
    expect_within(microseconds, $sformatf("display of link frame %0d", id));
    while (shown_done_id < id)
      #1000;
  endtask

  // Until the given line of a link frame has been shown, or at once if it has
  task automatic wait_past_line(int id, int y);
    expect_within(20000.0, $sformatf("line %0d of link frame %0d", y, id));
    while (!(shown_done_id >= id || (last_shown_id == id && checked_line >= y)))
      @(line_checked);
  endtask

  // Register changes are made while lines 1 to VACTIVE-3 are shown, away from frame acceptance
  task automatic wait_safe_window();
    expect_within(40000.0, "a line away from vertical blanking");
    do
      @(line_checked);
    while (checked_line < 1 || checked_line > u_panel.vactive - 3);
  endtask

  // The frame on the panel, and the given number after it, may turn black for good
  function automatic void tolerate(int frames);
    frame_tolerant  = 1;
    tolerant_frames = frames - 1;
  endfunction

  task automatic wait_link_idle(real microseconds = 40000.0);
    expect_within(microseconds, "the receiver to send every frame");
    while (u_link.busy())
      #1000;
  endtask

  // Waits up to one line time for the receiver to be inside a burst
  task automatic wait_burst_briefly();
    for (int i = 0; i < 6000 && !(u_link.state == 2 && u_link.word > 0); i++)
      @(posedge link_clk);
  endtask

  // Waits until the receiver is inside a burst of a line of at least the given number
  task automatic wait_mid_burst(int min_line);
    expect_within(20000.0, "a burst in progress");
    do
      @(posedge link_clk);
    while (!(u_link.state == 2 && u_link.line >= min_line && u_link.word == 1));
  endtask

  task automatic check_outputs_low(string when, bit include_spi);
    if (pnl_de !== 1'b0 || pnl_hs !== 1'b0 || pnl_vs !== 1'b0 || pnl_data !== 24'h0)
      error($sformatf("%s: panel outputs not low (de %b hs %b vs %b data %h)", when, pnl_de, pnl_hs, pnl_vs, pnl_data));
    if (link_credit !== 1'b0 || link_rclk !== 1'b0)
      error($sformatf("%s: link_credit %b link_rclk %b not low", when, link_credit, link_rclk));
    if (include_spi && (spi_miso !== 1'b0 || pnl_clk !== 1'b0))
      error($sformatf("%s: spi_miso %b pnl_clk %b not low", when, spi_miso, pnl_clk));
  endtask

  task automatic end_checks();
    wait_link_idle();
    foreach (u_link.started[i])
      if (u_link.started[i].id > last_shown_id && !u_link.started[i].aborted
          && u_link.started[i].id >= tolerated_below_id)
        error($sformatf("link frame %0d was sent but never shown", u_link.started[i].id));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Two full frames at full burst rate, the second the inverse of the first, with overdrive
  task automatic run_workload();
    int     first;
    int     second;
    longint worst;
    // Full frames with a 5-line blanking, the first sent in the first link cycle after the core reset
    chip_reset();
    first  = u_link.send_frame(MIXED, 32'd1, 0, 240, -1, 1);
    second = u_link.send_frame(MIXED, 32'd1, 1, 240);
    start_small(240, 245);

    // Tables into the inactive set, swapped in at the next acceptance
    load_tables(32'd101);
    reg_write(REG_COMMAND, CMD_OD_SWAP);
    reg_write(REG_CONTROL, 16'h0003);

    wait_shown(first);
    check_histogram("first workload frame");
    if (first_link_frame != 1)
      error($sformatf("the frame sent straight after reset was shown as panel frame %0d, not at once",
                      first_link_frame));
    wait_shown(second);
    if (last_completed_id != second)
      error("the second workload frame did not complete");
    reg_expect(REG_STATUS, 16'h0061, "status after the workload", 16'h0061);

    worst = 0;
    foreach (u_link.finished[i]) begin
      $display("NOTE frame %0d: %0d link cycles over its bursts, %0d stall cycles", u_link.finished[i].id,
               u_link.finished[i].link_cycles, u_link.finished[i].stalls);
      if (u_link.finished[i].link_cycles > worst)
        worst = u_link.finished[i].link_cycles;
      if (u_link.finished[i].stalls != 0)
        error($sformatf("frame %0d: a burst stalled for %0d cycles", u_link.finished[i].id, u_link.finished[i].stalls));
    end
    $display("FIGURE frame_link_cycles %0d", worst);
    if (u_link.finished.size() != 2)
      error($sformatf("%0d frames sent, expected 2", u_link.finished.size()));
    if (worst > FRAME_LINK_CYCLES_LIMIT)
      error($sformatf("frame_link_cycles %0d above the limit of %0d", worst, FRAME_LINK_CYCLES_LIMIT));

    for (int i = 0; i < HIST_WORDS; i++)
      if (model.finished[i] == 0)
        error($sformatf("workload misses histogram zone %0d bin %0d", i / 32, i % 32));
    check_levels("second workload frame");
    end_checks();
  endtask

  // March C- started during display, then the display after it
  task automatic run_bist();
    int          frame [5];
    logic [15:0] status;
    int          counts [HIST_WORDS];
    int          word;
    chip_reset();
    frame[0] = u_link.send_frame(MIXED, 32'd2, 0, 4, -1, 1);
    frame[1] = u_link.send_frame(MIXED, 32'd3, 0, 4);
    start_small(4, 9);
    wait_shown(frame[0]);

    // Frame 1 has been written in full by its line 2, so its histogram is the finished half. A word is read
    // with the next one also non-zero, which HIST_DATA then holds.
    wait_line(2);
    frame_histogram(MIXED, 32'd3, 4, counts);
    word = 0;
    for (int i = 1; i < HIST_WORDS - 1; i++)
      if ((counts[i] < counts[i + 1] ? counts[i] : counts[i + 1])
          > (counts[word] < counts[word + 1] ? counts[word] : counts[word + 1]))
        word = i;
    u_spi.write(REG_HIST_INDEX, 16'(word));
    reg_expect(REG_HIST_DATA, 16'(counts[word]), "histogram word before BIST");

    // Overdrive enabled once the frame's last line has passed the pixel path, so BIST must clear it
    reg_write(REG_CONTROL, 16'h0003);
    tolerate(1);
    reg_write(REG_COMMAND, CMD_BIST_START);
    model.bist();
    reg_expect(REG_STATUS, 16'h0004, "status while BIST runs", 16'h001C);

    // A fetch during BIST returns 0, with hist_valid clear
    u_spi.write(REG_HIST_INDEX, 16'(word + 1));
    reg_expect(REG_STATUS, 16'h0084, "histogram fetch during BIST", 16'h00C0);
    reg_expect(REG_HIST_DATA, 16'h0000, "histogram word during BIST");

    // Power window inside the March, which runs 20,489 core cycles (241 us) from its start
    $display("FIGURE bist_window_start_ns %0d", longint'($realtime));
    $display("FIGURE bist_window_end_ns %0d", longint'($realtime) + 150000);

    expect_within(2000.0, "end of BIST");
    do begin
      #10000;
      reg_read(REG_STATUS, status);
    end while (!status[ST_BIST_DONE]);
    if (!status[ST_BIST_PASS] || status[ST_BIST_BUSY] || status[ST_STORE_VALID])
      error($sformatf("status 0x%04h after BIST: expected pass, not busy, store not valid", status));
    reg_expect(REG_BIST_FAIL, 16'h0000, "failing macros");
    reg_expect(REG_CONTROL, 16'h0002, "overdrive enable cleared by BIST");

    // Cells over the zeros that BIST left, in the set that the next frames take up
    load_cells_for(MIXED, 32'd5, 0, FLAT, 32'h405060, 0, 4, 32'd102);
    reg_write(REG_COMMAND, CMD_OD_SWAP);

    // Black store frames until a link frame
    wait_link_idle();
    wait_frames(1);
    if (blacked_frames != 1)
      error($sformatf("%0d frames turned black, expected the frame that BIST aborted", blacked_frames));

    // Without a complete frame, then with overdrive off, pixels pass unchanged
    frame[2] = u_link.send_frame(MIXED, 32'd4, 0, 4);
    frame[3] = u_link.send_frame(FLAT, 32'h405060, 0, 4);

    // Re-enabled once the flat frame has passed the pixel path
    wait_past_line(frame[3], 2);
    reg_write(REG_CONTROL, 16'h0003);
    frame[4] = u_link.send_frame(MIXED, 32'd5, 0, 4);
    wait_shown(frame[4]);
    reg_expect(REG_STATUS, 16'h0021, "status after overdrive frame", 16'h0021);
    reg_expect(REG_ABORT_COUNT, 16'd1, "aborted frames");
    end_checks();
  endtask

  // A reset of one domain in the middle of a burst, a FRAME_START in the first cycle after it, and recovery
  task automatic run_reset(string which);
    int frame [3];
    int clears;
    int stops;
    chip_reset();
    frame[0] = u_link.send_frame(MIXED, 32'd6, 0, 4, -1, 1);
    frame[1] = u_link.send_frame(MIXED, 32'd7, 0, 4);
    start_small(4, 9);
    reg_write(REG_CONTROL, 16'h0000);
    wait_shown(frame[0]);
    wait_line(0);

    tolerated_below_id = u_link.next_id;
    frame[2] = u_link.send_frame(MIXED, 32'd8, 1, 4, -1, 1);
    clears = u_link.clears;
    wait_mid_burst(2);
    stops = rclk_stops;
    $display("NOTE %s reset requested at line %0d word %0d of frame %0d", which, u_link.line, u_link.word,
             u_link.current.id);

    if (which == "link") begin
      // The panel keeps its timing, and the frame in progress turns black at the underrun
      tolerate(1);
      fork
        u_spi.write(REG_COMMAND, CMD_LINK_RESET);
        begin
          expect_within(10.0, "link_rclk to stop");
          while (u_link.clears <= clears)
            @(posedge link_clk);
          if (link_credit !== 1'b0 || link_rclk !== 1'b0)
            error("link_credit or link_rclk not low during the link reset");
        end
      join
      check_rclk_stop("link reset", stops, 16.0 * core_period);
      reg_expect(REG_REVISION, REVISION, "REVISION after link reset");
    end else if (which == "core") begin
      // The panel restarts its timing, so the monitor takes it up again at the next frame
      u_panel.stop();
      fork
        u_spi.write(REG_COMMAND, CMD_CORE_RESET);
        begin
          expect_within(10.0, "link_rclk to stop");
          while (u_link.clears <= clears)
            @(posedge link_clk);
          check_outputs_low("core reset", 0);
        end
      join
      check_rclk_stop("core reset", stops, 16.0 * core_period);
      checked_line = -1;
      model.abort_link_frame();
      u_panel.start();
      reg_expect(REG_REVISION, REVISION, "REVISION after core reset");
    end else begin
      u_panel.stop();
      rst_n = 1'b0;
      #300;
      check_outputs_low("chip reset", 1);
      model.reset();
      u_panel.vactive_next = 240;
      u_panel.vtotal_next  = 268;
      checked_line         = -1;
      u_panel.start();
      rst_n = 1'b1;

      // First SPI transfer at the earliest time the interface allows, with the geometry for line 0
      #100;
      set_geometry(4, 9);
      reg_expect(REG_CONTROL, 16'h0002, "CONTROL after chip reset");
      reg_expect(REG_REVISION, REVISION, "REVISION after chip reset");
      check_first_frame_after_reset();
      check_rclk_stop("chip reset", stops, 300.0);
    end

    // The restarted frame is shown, and after a link reset the store shows it
    wait_shown(frame[2]);
    if (which == "link") begin
      wait_frames(1);
      if (shown != STORE_FRAME)
        error("no store frame after the restarted link frame");
    end

    if (which == "link") begin
      if (blacked_frames == 0)
        error("the link frame in progress was not aborted by the link reset");
      reg_expect(REG_ABORT_COUNT, 16'd1, "aborted frames");
      reg_expect(REG_FRAME_COUNT, 16'd3, "accepted frames");
      reg_expect(REG_CONTROL, 16'h0000, "CONTROL kept through link reset");
    end else if (which == "core") begin
      reg_expect(REG_FRAME_COUNT, 16'd3, "accepted frames");
      reg_expect(REG_VTOTAL, 16'd9, "VTOTAL kept through core reset");
      reg_expect(REG_CONTROL, 16'h0000, "CONTROL kept through core reset");
    end else
      reg_expect(REG_FRAME_COUNT, 16'd1, "accepted frames since reset");
    reg_expect(REG_STATUS, 16'h0001, "status after recovery", 16'h0305);
    end_checks();
  endtask

  // Underrun while the receiver pauses in a frame, whose rest is then discarded, and a short frame cut off by the
  // next FRAME_START with words of that frame waiting behind it
  task automatic run_abort();
    int frame [4];
    chip_reset();
    frame[0] = u_link.send_frame(MIXED, 32'd11, 0, 4, -1, 1, -1, 1);
    start_small(4, 9);

    // The receiver holds before line 1 with its credits, so line 1 underruns and the frame turns black there
    while (last_shown_id != frame[0])
      wait_line(0, 2000.0);
    tolerate(1);
    wait_line(1, 200.0);
    if (!u_link.holding)
      error("bench fault: the receiver was not held before line 1");
    if (blacked_line != 1)
      error($sformatf("the held frame turned black at line %0d, not at the underrun in line 1", blacked_line));
    reg_expect(REG_ABORT_COUNT, 16'd1, "aborts after the underrun");
    reg_expect(REG_FRAME_COUNT, 16'd1, "accepted frames after the underrun");

    // The rest of the frame is discarded with its credits returned. The next FRAME_START comes only after the
    // last discarded word has left the FIFO, and the frame it starts is accepted.
    u_link.release_hold();
    wait_link_idle(200.0);
    frame[1] = u_link.send_frame(MIXED, 32'd12, 0, 4);
    frame[2] = u_link.send_frame(MIXED, 32'd13, 0, 2);
    wait_shown(frame[1], 2000.0);
    if (last_completed_id != frame[1])
      error("the frame after the discarded one did not complete");
    if (blacked_frames != 1)
      error($sformatf("%0d frames turned black, expected the held one", blacked_frames));
    reg_expect(REG_ABORT_COUNT, 16'd1, "aborts after the discarded frame");

    // Two lines of four. Once line 0 is shown the receiver holds the credits of line 2 and spends them on
    // the next frame behind its FRAME_START, which cuts this frame off and is then popped in a burst.
    while (last_shown_id != frame[2])
      wait_line(0, 2000.0);
    expect_within(20.0, "credits of line 2 at the receiver");
    while (u_link.credits < 2 * 31)
      @(posedge link_clk);
    end_of_wait();
    frame[3] = u_link.send_frame(MIXED, 32'd14, 0, 4);
    wait_shown(frame[3], 2000.0);
    if (last_completed_id != frame[3])
      error("the frame sent behind the cut-off frame did not complete");
    if (blacked_frames != 2)
      error($sformatf("%0d frames turned black, expected the held and the cut-off frames", blacked_frames));

    // The store shows the last frame
    wait_frames(1, 2000.0);
    if (shown != STORE_FRAME)
      error("no store frame after the last link frame");
    reg_expect(REG_ABORT_COUNT, 16'd2, "aborted frames");
    reg_expect(REG_FRAME_COUNT, 16'd4, "accepted frames");
    reg_expect(REG_FRAMING_ERRORS, 16'd0, "framing errors");
    reg_expect(REG_STATUS, 16'h0001, "status in self-refresh", 16'h0003);
    end_checks();
  endtask

  // Black store frame after reset, link frames, store frames of the decoded frame, then link again
  task automatic run_self_refresh();
    int frame [3];
    chip_reset();
    start_small(4, 9);
    wait_frames(1);
    if (store_frames_shown != 1)
      error("the first frame after reset was not a store frame");
    reg_expect(REG_STATUS, 16'h0000, "status before any link frame", 16'h0003);

    frame[0] = u_link.send_frame(MIXED, 32'd9, 0, 4);
    frame[1] = u_link.send_frame(MIXED, 32'd10, 0, 4);
    wait_shown(frame[1]);
    wait_frames(2);
    if (shown != STORE_FRAME || store_frames_shown < 3)
      error("the store did not refresh the panel after the link stopped");
    reg_expect(REG_STATUS, 16'h0001, "status in self-refresh", 16'h0003);

    frame[2] = u_link.send_frame(MIXED, 32'd10, 1, 4);
    wait_shown(frame[2]);
    reg_expect(REG_FRAME_COUNT, 16'd3, "accepted frames");
    end_checks();
  endtask

  // Registers, table loads while pixels flow, the swap, and histogram readback between link frames
  task automatic run_spi();
    int frame [4];
    chip_reset();

    // Reset values
    reg_expect(REG_ID, 16'h7C0D, "ID");
    reg_expect(REG_REVISION, REVISION, "REVISION reset");
    reg_expect(REG_CONTROL, 16'h0002, "CONTROL reset");
    reg_expect(REG_COMMAND, 16'h0000, "COMMAND reset");
    reg_expect(REG_STATUS, 16'h0000, "STATUS reset", 16'h037F);
    reg_expect(REG_VTOTAL, 16'd268, "VTOTAL reset");
    reg_expect(REG_VACTIVE, 16'd240, "VACTIVE reset");
    reg_expect(REG_CRC_ERRORS, 16'd0, "CRC_ERRORS reset");
    reg_expect(REG_FRAMING_ERRORS, 16'd0, "FRAMING_ERRORS reset");
    reg_expect(REG_FRAME_COUNT, 16'd0, "FRAME_COUNT reset");
    reg_expect(REG_ABORT_COUNT, 16'd0, "ABORT_COUNT reset");
    reg_expect(REG_BIST_FAIL, 16'd0, "BIST_FAIL reset");
    reg_expect(REG_HIST_INDEX, 16'd0, "HIST_INDEX reset");
    reg_expect(REG_HIST_DATA, 16'd0, "HIST_DATA reset");
    for (int z = 0; z < ZONES; z++)
      reg_expect(REG_PERCENTILE + 15'(z), 16'd0, "PERCENTILE reset");
    reg_expect(15'h000E, 16'd0, "unmapped");
    reg_expect(15'h000F, 16'd0, "unmapped");
    reg_expect(15'h0020, 16'd0, "unmapped");
    reg_expect(15'h7FFF, 16'd0, "unmapped");

    // Read and write, with the unused bits
    u_spi.write(REG_CONTROL, 16'hFFFF);
    reg_expect(REG_CONTROL, 16'h0003, "CONTROL written");
    u_spi.write(REG_CONTROL, 16'h0000);
    reg_expect(REG_CONTROL, 16'h0000, "CONTROL cleared");
    reg_write(REG_CONTROL, 16'h0002);
    u_spi.write(REG_VTOTAL, 16'hFFFF);
    reg_expect(REG_VTOTAL, 16'h01FF, "VTOTAL written");
    u_spi.write(REG_VACTIVE, 16'hFFFF);
    reg_expect(REG_VACTIVE, 16'h00FF, "VACTIVE written");
    u_spi.write(REG_HIST_INDEX, 16'hFFFF);
    reg_expect(REG_HIST_INDEX, 16'h01FF, "HIST_INDEX written");
    u_spi.write(REG_HIST_INDEX, 16'h0000);
    u_spi.write(REG_ID, 16'h1234);
    u_spi.write(REG_STATUS, 16'hFFFF);
    u_spi.write(REG_FRAME_COUNT, 16'hFFFF);
    u_spi.write(REG_REVISION, 16'hFFFF);
    u_spi.write(15'h000E, 16'hFFFF);
    reg_expect(REG_ID, 16'h7C0D, "ID after a write");
    reg_expect(REG_REVISION, REVISION, "REVISION after a write");
    reg_expect(REG_STATUS, 16'h0000, "STATUS after a write", 16'h037F);
    reg_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after a write");
    reg_expect(15'h000E, 16'd0, "unmapped after a write");
    frame[0] = u_link.send_frame(FLAT, 32'h304050, 0, 4, -1, 1);
    start_small(4, 9);
    reg_expect(REG_VTOTAL, 16'd9, "VTOTAL");
    reg_expect(REG_VACTIVE, 16'd4, "VACTIVE");

    // Each set is written while the pixel path reads the other, and swapped in at the next frame
    while (last_shown_id != frame[0])
      wait_line(0);
    reg_write(REG_CONTROL, 16'h0003);
    load_cells_for(FLAT, 32'h8090A0, 0, FLAT, 32'h304050, 0, 4, 32'd103);
    reg_write(REG_COMMAND, CMD_OD_SWAP);
    reg_expect(REG_STATUS, 16'h0000, "od_set before the swap", 16'h0020);
    frame[1] = u_link.send_frame(FLAT, 32'h8090A0, 0, 4);

    // Cells for the histogram frame, written while the pixel path reads the other set, and a long blanking
    while (last_shown_id != frame[1])
      wait_line(0);
    reg_expect(REG_STATUS, 16'h0020, "od_set after the swap", 16'h0020);
    set_geometry(4, 14);
    load_cells_for(BIN_RUNS, 32'd5, 0, FLAT, 32'h8090A0, 0, 4, 32'd104, 1, 1);
    reg_write(REG_COMMAND, CMD_OD_SWAP);
    frame[2] = u_link.send_frame(BIN_RUNS, 32'd5, 0, 4);

    // Overdrive without bypass once the histogram frame has passed the pixel path
    while (last_shown_id != frame[2])
      wait_line(0);
    set_geometry(4, 9);
    load_cells_for(FLAT, 32'h0B2C16, 0, BIN_RUNS, 32'd5, 0, 4, 32'd105, 0);
    reg_write(REG_COMMAND, CMD_OD_SWAP);

    // Red below 16 reads the table's first row of cells, whose SPI addresses differ from the registers' only in
    // the page bits, so register accesses after the load must leave the cells alone
    reg_expect(REG_VTOTAL, 16'd9, "VTOTAL after the table load");
    reg_expect(REG_VACTIVE, 16'd4, "VACTIVE after the table load");
    wait_past_line(frame[2], 2);
    reg_write(REG_CONTROL, 16'h0001);
    frame[3] = u_link.send_frame(FLAT, 32'h0B2C16, 0, 4);

    // The finished histogram while the next link frame counts
    wait_shown(frame[2]);
    check_histogram("bin runs", 4 * BINS);
    wait_shown(frame[3]);
    check_levels("last frame");
    reg_expect(REG_STATUS, 16'h0061, "status at the end", 16'h0061);
    reg_expect(REG_FRAME_COUNT, 16'd4, "accepted frames");
    reg_expect(REG_ABORT_COUNT, 16'd0, "aborted frames");
    reg_expect(REG_CRC_ERRORS, 16'd0, "CRC errors");
    reg_expect(REG_FRAMING_ERRORS, 16'd0, "framing errors");
    end_checks();
  endtask

  // Link errors, flat images, and a static image through overdrive
  task automatic run_errors();
    int frame [6];
    chip_reset();

    // A stray control word before the first frame, and a CRC error on one line, shown as received
    frame[0] = u_link.send_frame(FLAT, 32'h646464, 0, 4, 2, 1, 16'h1234);
    start_small(4, 9);

    // Cells for a flat step from 100 to 118, which is larger than the flat group's bound, and for a static
    // image after it, both in the set that the step takes up
    load_cells_for(FLAT, 32'h767676, 0, FLAT, 32'h646464, 0, 4, 32'd106);
    load_cells_for(MIXED, 32'd33, 0, FLAT, 32'h767676, 0, 4, 32'd106);
    wait_past_line(frame[0], 2);
    reg_write(REG_CONTROL, 16'h0003);
    reg_write(REG_COMMAND, CMD_OD_SWAP);
    frame[1] = u_link.send_frame(FLAT, 32'h767676, 0, 4);
    frame[2] = u_link.send_frame(MIXED, 32'd33, 0, 4);
    frame[3] = u_link.send_frame(MIXED, 32'd33, 0, 4);
    frame[4] = u_link.send_frame(MIXED, 32'd33, 0, 4);
    wait_shown(frame[0]);
    reg_expect(REG_CRC_ERRORS, 16'd1, "CRC errors");
    reg_expect(REG_FRAMING_ERRORS, 16'd1, "framing errors");

    // Static image over three frames: the second and third show the input
    wait_shown(frame[1]);
    if (overdriven[frame[1]] != 4 * WIDTH)
      error($sformatf("the model overdrives %0d pixels of the flat step, not all", overdriven[frame[1]]));
    wait_shown(frame[2]);
    expect_input_shown = 1;

    // Flat histogram without overdrive, read back over store frames for the zones that a 4-line frame reaches
    wait_shown(frame[3]);
    reg_write(REG_CONTROL, 16'h0002);
    frame[5] = u_link.send_frame(FLAT, 32'h202020, 0, 4);
    wait_shown(frame[4]);
    expect_input_shown = 0;
    wait_shown(frame[5]);
    check_histogram("flat image", 4 * BINS);
    reg_expect(REG_CRC_ERRORS, 16'd1, "CRC errors");
    reg_expect(REG_FRAMING_ERRORS, 16'd1, "framing errors");
    reg_expect(REG_ABORT_COUNT, 16'd0, "aborted frames");
    reg_expect(REG_FRAME_COUNT, 16'd6, "accepted frames");
    end_checks();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int  latency;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("credit_latency=%d", latency))
      u_link.latency = latency;
    end_of_wait();
    $display("RUN %s: core period %0.3f ns, link period %0.3f ns", test_name, core_period, link_period);

    case (test_name)
      "workload":     run_workload();
      "bist":         run_bist();
      "reset_link":   run_reset("link");
      "reset_core":   run_reset("core");
      "reset_pin":    run_reset("pin");
      "self_refresh": run_self_refresh();
      "abort":        run_abort();
      "spi":          run_spi();
      "errors":       run_errors();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
