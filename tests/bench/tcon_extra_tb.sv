// ----------------------------------------------------------------------------
// tcon_extra_tb.sv   Chip bench for reset, BIST and framing corners
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcon_extra_tb;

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

  localparam logic [15:0] CMD_CORE_RESET = 16'h0004;
  localparam logic [15:0] CMD_BIST_START = 16'h0008;

  localparam int ST_STORE_VALID = 0;
  localparam int ST_BIST_BUSY   = 2;
  localparam int ST_BIST_DONE   = 3;
  localparam int ST_BIST_PASS   = 4;

  localparam logic [15:0] CHIP_ID     = 16'h7C0D;
  localparam logic [10:0] ALL_MACROS  = 11'h7FF;
  localparam logic [15:0] FRAME_START = 16'hF5A0;

  localparam int WIDTH          = 400;
  localparam int WORDS_PER_LINE = 600;
  localparam int VACTIVE        = 4;
  localparam int VTOTAL         = 9;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] link_data = '0;
  logic        link_valid = 1'b0;
  logic        link_ctrl = 1'b0;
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

  tcon_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 11.765;
  real link_period = 11.429;
  bit  core_running = 1;

  // The oscillator can be stopped, and then holds core_clk low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(link_period / 2.0);
      link_clk = ~link_clk;
    end
  end

  task automatic stop_core_clock();
    @(negedge core_clk);
    core_running = 0;
  endtask

  // ==========================================================================
  // Results and watchdog
  // ==========================================================================

  string test_name = "clock_stop";
  int    errors = 0;
  int    credit_violations = 0;
  int    frames_seen = 0;
  string first_error = "";
  real   run_limit_us = 4000.0;

  function automatic void error(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("ERROR %0t %s", $time, message);
  endfunction

  task automatic finish_run();
    int problems;
    problems = errors + u_spi.miso_violations + credit_violations;
    $display("SUMMARY %s: %0d SPI transfers, %0d panel frames, %0d errors", test_name, u_spi.transfers,
             frames_seen, problems);
    if (problems == 0)
      $display("BENCH PASS");
    else begin
      if (first_error == "")
        first_error = $sformatf("%0d miso, %0d credit errors", u_spi.miso_violations, credit_violations);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  initial begin
    #(run_limit_us * 1000.0);
    error($sformatf("watchdog: %s still running after %0.0f us", test_name, run_limit_us));
    finish_run();
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [14:0] address, logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(logic [14:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_expect(logic [14:0] address, logic [15:0] expected, string what, logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: register 0x%04h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, data,
                      expected, mask));
  endtask

  // Polls STATUS every 5 us until the bit has the value
  task automatic wait_status(int status_bit, bit value, real microseconds, string what);
    logic [15:0] status;
    real         deadline;
    deadline = $realtime + microseconds * 1000.0;
    do begin
      #5000;
      reg_read(REG_STATUS, status);
    end while (status[status_bit] !== value && $realtime < deadline);
    if (status[status_bit] !== value)
      error($sformatf("no %s within %0.0f us (STATUS 0x%04h)", what, microseconds, status));
  endtask

  // ==========================================================================
  // Link receiver
  // ==========================================================================

  // Words wait in a queue, and a data word goes out only with a credit in hand.
  // The count is cleared when link_rclk stops for 4 link periods.
  typedef struct packed {
    logic        control;
    logic [15:0] data;
  } link_word_t;

  link_word_t send_queue [$];
  int         credits = 0;
  int         idle_periods = 0;
  int         rclk_stops = 0;
  bit         rclk_seen = 0;
  bit         rclk_stopped = 1;
  logic       credit_before = 1'b0;

  always @(posedge link_rclk) begin
    rclk_seen = 1;
    if (credit_before)
      credits++;
  end

  always @(negedge link_clk) begin
    link_word_t next;
    bit         send;
    credit_before = link_credit;

    if (rclk_seen)
      idle_periods = 0;
    else
      idle_periods++;
    if (idle_periods >= 4 && !rclk_stopped) begin
      rclk_stopped = 1;
      rclk_stops++;
      credits = 0;
    end
    if (rclk_seen)
      rclk_stopped = 0;

    send = 0;
    next = '0;
    if (rclk_seen && send_queue.size() != 0) begin
      next = send_queue[0];
      if (next.control)
        send = 1;
      else if (credits > 0) begin
        credits--;
        send = 1;
      end
    end
    if (send)
      void'(send_queue.pop_front());

    if (credits > 62) begin
      credit_violations++;
      if (credit_violations <= 5)
        $display("ERROR %0t link: %0d credits held, more than the FIFO's 62 words", $time, credits);
    end

    rclk_seen  = 0;
    link_valid <= send;
    link_ctrl  <= send && next.control;
    link_data  <= send ? next.data : 16'h0000;
  end

  // CRC-16/CCITT-FALSE over one word, bit 15 first
  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [15:0] data);
    for (int i = 15; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // One flat colour on each line
  function automatic logic [23:0] line_color(int y);
    return {8'(8'h30 + 8'(40 * y)), 8'(8'hC8 - 8'(24 * y)), 8'(8'h58 + 8'(16 * y))};
  endfunction

  // Word k of a pixel pair is {R0,G0}, {B0,R1} or {G1,B1}
  function automatic logic [15:0] line_word(int y, int word);
    logic [23:0] color;
    color = line_color(y);
    case (word % 3)
      0:       return color[23:8];
      1:       return {color[7:0], color[23:16]};
      default: return color[15:0];
    endcase
  endfunction

  function automatic void queue_control(logic [15:0] data);
    send_queue.push_back('{control: 1'b1, data: data});
  endfunction

  // The first words of line y, and its CRC word if asked for
  function automatic void queue_line(int y, int words, bit with_crc);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int w = 0; w < words; w++) begin
      send_queue.push_back('{control: 1'b0, data: line_word(y, w)});
      crc = crc_word(crc, line_word(y, w));
    end
    if (with_crc)
      queue_control(crc);
  endfunction

  // ==========================================================================
  // Panel monitor
  // ==========================================================================

  // Each pixel with pnl_de high must be black, its line's colour, or in a
  // store frame within the codec's bound of 2 for a flat group. A frame ends
  // at the rising edge of pnl_vs.
  localparam int FLAT_BOUND = 2;

  function automatic bit near_color(logic [23:0] pixel, logic [23:0] color);
    for (int c = 0; c < 3; c++)
      if (int'(pixel[8 * c +: 8]) > int'(color[8 * c +: 8]) + FLAT_BOUND
          || int'(pixel[8 * c +: 8]) + FLAT_BOUND < int'(color[8 * c +: 8]))
        return 0;
    return 1;
  endfunction

  int   frame_line = 0;
  int   colored_pixels = 0;
  int   black_pixels = 0;
  int   decoded_pixels = 0;
  int   full_frames = 0;
  int   black_frames = 0;
  int   store_frames = 0;
  int   wrong_pixels = 0;
  logic de_last = 1'b0;
  logic vs_last = 1'b0;

  always @(posedge pnl_clk) begin
    if (pnl_vs === 1'b1 && vs_last !== 1'b1) begin
      if (colored_pixels == VACTIVE * WIDTH)
        full_frames++;
      if (black_pixels == VACTIVE * WIDTH)
        black_frames++;
      if (decoded_pixels != 0 && colored_pixels + decoded_pixels == VACTIVE * WIDTH)
        store_frames++;
      frames_seen++;
      frame_line     = 0;
      colored_pixels = 0;
      black_pixels   = 0;
      decoded_pixels = 0;
    end
    if (pnl_de === 1'b1) begin
      if (pnl_data === line_color(frame_line))
        colored_pixels++;
      else if (pnl_data === 24'h0)
        black_pixels++;
      else if (!$isunknown(pnl_data) && near_color(pnl_data, line_color(frame_line)))
        decoded_pixels++;
      else begin
        wrong_pixels++;
        if (wrong_pixels <= 3)
          error($sformatf("panel frame %0d line %0d: pixel %h, neither black nor %h", frames_seen, frame_line,
                          pnl_data, line_color(frame_line)));
      end
    end else if (de_last === 1'b1)
      frame_line++;
    de_last = pnl_de;
    vs_last = pnl_vs;
  end

  task automatic wait_frames(int count, real microseconds);
    int  target;
    real deadline;
    target   = frames_seen + count;
    deadline = $realtime + microseconds * 1000.0;
    while (frames_seen < target && $realtime < deadline)
      #1000;
    if (frames_seen < target)
      error($sformatf("fewer than %0d panel frames within %0.0f us", count, microseconds));
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // rst_n falls in test mode, ahead of the first clock edge. The bypass then
  // takes it straight to every reset net, so that each sees a falling edge,
  // which a two-state simulation from a random start needs to reset them.
  task automatic chip_reset();
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #200;
    @(posedge core_clk);
    #2;
    rst_n = 1'b1;
    #150;
  endtask

  task automatic check_outputs_low(string when);
    if (pnl_de !== 1'b0 || pnl_hs !== 1'b0 || pnl_vs !== 1'b0 || pnl_data !== 24'h0 || pnl_clk !== 1'b0)
      error($sformatf("%s: panel outputs not low (clk %b de %b hs %b vs %b data %h)", when, pnl_clk, pnl_de, pnl_hs,
                      pnl_vs, pnl_data));
    if (link_credit !== 1'b0 || link_rclk !== 1'b0 || spi_miso !== 1'b0)
      error($sformatf("%s: link_credit %b link_rclk %b spi_miso %b not low", when, link_credit, link_rclk,
                      spi_miso));
  endtask

  // Small geometry through a core reset, which restarts the panel in blanking
  task automatic start_geometry(int vactive, int vtotal);
    int  stops;
    real deadline;
    reg_write(REG_VACTIVE, 16'(vactive));
    reg_write(REG_VTOTAL, 16'(vtotal));
    stops = rclk_stops;
    reg_write(REG_COMMAND, CMD_CORE_RESET);
    deadline = $realtime + 20000.0;
    while ((rclk_stops == stops || rclk_stopped) && $realtime < deadline)
      @(posedge link_clk);
    if (rclk_stops != stops + 1 || rclk_stopped)
      error("link_rclk did not stop and run again for the core reset");
  endtask

  task automatic start_small();
    start_geometry(VACTIVE, VTOTAL);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // rst_n while the oscillator is stopped: the register file is cleared at
  // once, so a read before the clock runs again is not answered and returns 0
  task automatic run_clock_stop();
    int  rises;
    real rise_ns;
    real width_ns;

    chip_reset();
    reg_expect(REG_ID, CHIP_ID, "ID");
    reg_write(REG_CONTROL, 16'h001C);
    reg_expect(REG_CONTROL, 16'h001C, "CONTROL written");

    stop_core_clock();
    #300;
    rst_n = 1'b0;
    #100;
    check_outputs_low("rst_n with the core clock stopped");
    #200;
    rst_n = 1'b1;
    #150;
    reg_expect(REG_CONTROL, 16'h0000, "read with the core clock stopped after rst_n");
    reg_expect(REG_ID, 16'h0000, "second read with the core clock stopped");
    if (pnl_clk !== 1'b0 || pnl_de !== 1'b0 || pnl_hs !== 1'b0 || pnl_vs !== 1'b0)
      error("panel pins not low while the core clock is stopped after rst_n");

    core_running = 1;
    #2000;
    reg_expect(REG_ID, CHIP_ID, "ID once the core clock runs");
    reg_expect(REG_CONTROL, 16'h0002, "CONTROL after rst_n");

    // HS pulses active high for 20 pixel clocks in every line
    rises = 0;
    fork
      begin
        @(posedge pnl_hs);
        rise_ns = $realtime;
        @(negedge pnl_hs);
        width_ns = $realtime - rise_ns;
        rises = 1;
      end
      #(200000);
    join_any
    disable fork;
    if (rises == 0)
      error("no pnl_hs pulse within 200 us of the core clock restart");
    else if (width_ns < 19.5 * 12.0 * core_period || width_ns > 20.5 * 12.0 * core_period)
      error($sformatf("pnl_hs high for %0.1f ns, expected 20 pixel clocks", width_ns));
  endtask

  // BIST with every SRAM enable held off by scan_en fails on each macro; the
  // next run starts with a clear failure map and passes
  task automatic run_bist_fault();
    chip_reset();
    reg_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL reset");

    reg_write(REG_COMMAND, CMD_BIST_START);
    reg_expect(REG_STATUS, 16'h0004, "status while the BIST runs", 16'h001C);

    // scan_en rises in the second March element, once every macro has been
    // read, so that the stale outputs are known
    #(36000);
    scan_en = 1'b1;
    wait_status(ST_BIST_DONE, 1'b1, 400.0, "end of the blind BIST");
    scan_en = 1'b0;
    reg_expect(REG_STATUS, 16'h0008, "status after the blind BIST", 16'h001C);
    reg_expect(REG_BIST_FAIL, {5'd0, ALL_MACROS}, "macros failing the blind BIST");

    reg_write(REG_COMMAND, CMD_BIST_START);
    reg_expect(REG_STATUS, 16'h0004, "status at the start of the second BIST", 16'h001C);
    reg_expect(REG_BIST_FAIL, 16'h0000, "failure map at the start of the second BIST");
    wait_status(ST_BIST_DONE, 1'b1, 400.0, "end of the second BIST");
    reg_expect(REG_STATUS, 16'h0018, "status after the second BIST", 16'h001C);
    reg_expect(REG_BIST_FAIL, 16'h0000, "macros failing the second BIST");
    reg_expect(REG_CONTROL, 16'h0002, "CONTROL after both runs");
  endtask

  // A lost CRC word runs line 0 into line 1, and a FRAME_START after 1,022
  // data words cuts the frame off. That word comes after the 600th, so it is
  // no framing error, only an abort, and the frame behind it is shown.
  task automatic run_long_line();
    chip_reset();
    start_small();

    queue_control(FRAME_START);
    queue_line(0, WORDS_PER_LINE, 1'b0);
    queue_line(1, 422, 1'b0);
    queue_control(FRAME_START);
    for (int y = 0; y < VACTIVE; y++)
      queue_line(y, WORDS_PER_LINE, 1'b1);

    wait_status(ST_STORE_VALID, 1'b1, 2500.0, "complete frame after the long line");
    wait_frames(2, 1500.0);
    if (send_queue.size() != 0)
      error($sformatf("%0d link words never sent", send_queue.size()));
    if (full_frames == 0)
      error("the frame after the long line was never shown in full");
    if (store_frames == 0)
      error("the store never refreshed the panel with the frame after the long line");
    reg_expect(REG_FRAMING_ERRORS, 16'd0, "framing errors");
    reg_expect(REG_CRC_ERRORS, 16'd0, "CRC errors");
    reg_expect(REG_ABORT_COUNT, 16'd1, "aborted frames");
    reg_expect(REG_FRAME_COUNT, 16'd2, "accepted frames");
    $display("NOTE %0d panel frames: %0d link frames in full, %0d store frames, %0d black", frames_seen, full_frames,
             store_frames, black_frames);
  endtask

  // Active lines from a rising edge of pnl_vs to the next
  typedef logic [23:0] frame_line_t [$];

  task automatic capture_frame(bit wait_start, output frame_line_t lines [$]);
    frame_line_t line;
    logic        de_before;
    logic        vs_before;
    lines = {};
    line  = {};
    if (wait_start)
      @(posedge pnl_vs);
    de_before = 1'b0;
    vs_before = 1'b1;
    forever begin
      @(posedge pnl_clk);
      if (pnl_vs === 1'b1 && vs_before !== 1'b1)
        break;
      if (pnl_de === 1'b1)
        line.push_back(pnl_data);
      else if (de_before === 1'b1) begin
        lines.push_back(line);
        line = {};
      end
      de_before = pnl_de;
      vs_before = pnl_vs;
    end
  endtask

  // A complete 1-line link frame, then VTOTAL 8 and VACTIVE 3 while it is
  // shown. The self-refresh scan then reads line 0 from the store and writes
  // lines 1 and 2 black straight after it. Each pixel of line 0 must be its
  // decoded value, which repeats in every group of the flat line and lies
  // within the codec's bound of the line's colour, and lines 1 and 2 black.
  task automatic run_scan_black();
    frame_line_t lines [$];
    logic [23:0] group [8];
    int          checked;

    chip_reset();
    start_geometry(1, 6);
    queue_control(FRAME_START);
    queue_line(0, WORDS_PER_LINE, 1'b1);
    wait_status(ST_STORE_VALID, 1'b1, 1000.0, "complete 1-line frame");
    if (send_queue.size() != 0)
      error($sformatf("%0d link words never sent", send_queue.size()));
    @(posedge pnl_de);
    reg_write(REG_VTOTAL, 16'd8);
    reg_write(REG_VACTIVE, 16'd3);
    if (pnl_de !== 1'b1)
      error("VTOTAL and VACTIVE written after the link frame's line");

    checked = 0;
    for (int frame = 0; frame < 2; frame++) begin
      capture_frame(frame == 0, lines);
      if (lines.size() != 3) begin
        error($sformatf("store frame %0d: %0d active lines, expected 3", frame, lines.size()));
        continue;
      end
      foreach (lines[y])
        if (lines[y].size() != WIDTH)
          error($sformatf("store frame %0d line %0d: %0d pixels, expected %0d", frame, y, lines[y].size(), WIDTH));
      if (lines[0].size() != WIDTH)
        continue;
      for (int x = 0; x < 8; x++)
        group[x] = lines[0][x];
      for (int x = 0; x < WIDTH; x++) begin
        if ($isunknown(lines[0][x]) || !near_color(lines[0][x], line_color(0)))
          error($sformatf("store frame %0d pixel (%0d, 0) is %h, not near %h", frame, x, lines[0][x],
                          line_color(0)));
        else if (lines[0][x] !== group[x % 8])
          error($sformatf("store frame %0d pixel (%0d, 0) is %h, and %h in the first group", frame, x,
                          lines[0][x], group[x % 8]));
      end
      for (int y = 1; y < 3; y++)
        for (int x = 0; x < lines[y].size(); x++)
          if (lines[y][x] !== 24'h0)
            error($sformatf("store frame %0d pixel (%0d, %0d) is %h, not black", frame, x, y, lines[y][x]));
      checked++;
    end
    reg_expect(REG_VACTIVE, 16'd3, "VACTIVE");
    reg_expect(REG_FRAME_COUNT, 16'd1, "accepted frames");
    reg_expect(REG_ABORT_COUNT, 16'd0, "aborted frames");
    $display("NOTE %0d store frames checked pixel by pixel, first group of line 0: %h %h %h %h %h %h %h %h", checked,
             group[0], group[1], group[2], group[3], group[4], group[5], group[6], group[7]);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("RUN %s: core period %0.3f ns", test_name, core_period);
    case (test_name)
      "clock_stop": run_clock_stop();
      "bist_fault": run_bist_fault();
      "long_line":  run_long_line();
      "scan_black": run_scan_black();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
