// ----------------------------------------------------------------------------
// panel_tb.sv   Panel timing, line buffer, underrun and black bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module panel_tb;
  import tcon_pkg::*;

  localparam real CORE_PERIOD = 11.765;
  localparam int  SHORT_TOTAL  = 12;
  localparam int  SHORT_ACTIVE = 6;

  logic        core_clk;
  logic        rst_n;
  logic        core_reset_req;
  logic        pnl_clk;
  logic        pnl_out_clk;
  logic [3:0]  pixel_phase;
  logic        core_rst_n;
  logic [8:0]  vtotal;
  logic [7:0]  vactive;
  logic [7:0]  frame_vactive;
  logic        link_frame;
  logic        display_black;
  logic        bist_active;
  logic        link_wr_valid;
  logic [9:0]  link_wr_addr;
  logic [23:0] link_wr_data;
  logic        scan_wr_valid;
  logic [9:0]  scan_wr_addr;
  logic [23:0] scan_wr_data;
  logic        vblank_start;
  logic        line_read_done;
  logic        line_written;
  logic        underrun;
  logic [23:0] pnl_data;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;
  int          errors;
  int          core_cycle;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endtask

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .link_clk_in    (1'b0),
    .spi_sclk_in    (1'b0),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .link_reset_req (1'b0),
    .core_reset_req (core_reset_req),
    .link_clk       (),
    .spi_clk        (),
    .pnl_clk        (pnl_clk),
    .pnl_out_clk    (pnl_out_clk),
    .link_rclk      (),
    .pixel_phase    (pixel_phase),
    .reg_rst_n      (),
    .core_rst_n     (core_rst_n),
    .fifo_rst_n     (),
    .link_rst_n     ()
  );

  panel dut (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .bist_active    (bist_active),
    .pnl_out_clk    (pnl_out_clk),
    .pixel_phase    (pixel_phase),
    .vtotal         (vtotal),
    .vactive        (vactive),
    .frame_vactive  (frame_vactive),
    .link_frame     (link_frame),
    .display_black  (display_black),
    .link_wr_valid  (link_wr_valid),
    .link_wr_addr   (link_wr_addr),
    .link_wr_data   (link_wr_data),
    .scan_wr_valid  (scan_wr_valid),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .vblank_start   (vblank_start),
    .vblank_line    (),
    .line_read_done (line_read_done),
    .line_written   (line_written),
    .underrun       (underrun),
    .pnl_data       (pnl_data),
    .pnl_hs         (pnl_hs),
    .pnl_vs         (pnl_vs),
    .pnl_de         (pnl_de),
    .bist_bus       ('0),
    .bist_fail      ()
  );

  // ==========================================================================
  // Line writer, standing in for frame control
  // ==========================================================================

  // Line L is written once line L-2 has been read, lines 0 and 1 at the
  // start of blanking; frames alternate between the link and scan ports.
  int  frame_number;
  int  skip_line;
  int  lines_read;
  int  write_line;
  int  write_x;
  int  lines_queued;
  bit  use_scan;
  int  writes;
  int  lines_written;
  int  underruns;
  int  vblanks;
  int  vblank_cycle_last;
  int  frame_cycles;

  function automatic logic [23:0] pixel_of(input int frame, input int y, input int x);
    return {frame[7:0], y[6:0], x[8:0]};
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lines_queued  <= 0;
      lines_read    <= 0;
      write_line    <= 0;
      write_x       <= 0;
      link_wr_valid <= 1'b0;
      scan_wr_valid <= 1'b0;
    end else begin
      link_wr_valid <= 1'b0;
      scan_wr_valid <= 1'b0;
      if (vblank_start) begin
        lines_queued <= (frame_vactive >= 2) ? 2 : 1;
        lines_read   <= 0;
        write_line   <= 0;
        write_x      <= 0;
        frame_number <= frame_number + 1;
        shown_frame  <= frame_number + 1;
        use_scan     <= ~use_scan;
      end else begin
        if (line_read_done) begin
          lines_read <= lines_read + 1;
          if (lines_read + 2 < int'(frame_vactive)) lines_queued <= lines_queued + 1;
        end
        if (write_line < lines_queued && !bist_active) begin
          if (write_line != skip_line) begin
            if (use_scan) begin
              scan_wr_valid <= 1'b1;
              scan_wr_addr  <= {write_line[0], write_x[8:0]};
              scan_wr_data  <= pixel_of(frame_number, write_line, write_x);
            end else begin
              link_wr_valid <= 1'b1;
              link_wr_addr  <= {write_line[0], write_x[8:0]};
              link_wr_data  <= pixel_of(frame_number, write_line, write_x);
            end
            writes++;
          end
          if (write_x == H_ACTIVE - 1) begin
            write_x    <= 0;
            write_line <= write_line + 1;
          end else begin
            write_x <= write_x + 1;
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (line_written) lines_written++;
      if (underrun) underruns++;
      if (vblank_start) begin
        if (vblanks > 0) frame_cycles = core_cycle - vblank_cycle_last;
        vblank_cycle_last = core_cycle;
        vblanks++;
      end
    end
  end

  // ==========================================================================
  // Panel output checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of the panel clock and follow
  // the panel's own counters, started at the first blanking line.
  int  h;
  int  v;
  int  shown_frame;
  int  total_lines;
  int  active_lines;
  bit  expect_black;
  bit  black_line;
  int  pixels_checked;
  int  sync_checks;
  int  de_count;
  int  hs_first;
  int  hs_count;
  int  vs_lines;
  int  lines_seen;
  int  edges_wrong;

  // The first falling edge after reset shows the reset value of the output
  // registers, before the first launch
  bit skip_first;

  always @(posedge core_rst_n) skip_first = 1'b1;

  always @(negedge pnl_clk) begin
    if (core_rst_n && skip_first) begin
      skip_first = 1'b0;
    end else if (core_rst_n) begin
      bit de_expected;
      bit hs_expected;
      bit vs_expected;
      de_expected = (h < H_ACTIVE) && (v < active_lines);
      hs_expected = (h >= 410) && (h < 430);
      vs_expected = (v >= active_lines + 2) && (v < active_lines + 4);
      if (pnl_de != de_expected || pnl_hs != hs_expected || pnl_vs != vs_expected) begin
        fail($sformatf("sync at h %0d v %0d: de %b hs %b vs %b", h, v, pnl_de, pnl_hs, pnl_vs));
      end
      sync_checks++;
      if (pnl_de) begin
        logic [23:0] expected;
        expected = (expect_black || black_line) ? 24'h000000 : pixel_of(shown_frame, v, h);
        if (pnl_data != expected) begin
          fail($sformatf("pixel %0d,%0d of frame %0d is %h, expected %h", h, v, shown_frame, pnl_data, expected));
        end
        pixels_checked++;
      end else if (pnl_data != 24'h000000) begin
        fail("data outside the active area");
      end
      if (h == H_TOTAL - 1) begin
        h = 0;
        lines_seen++;
        if (v == total_lines - 1) begin
          v            = 0;
          total_lines  = int'(vtotal);
          active_lines = int'(vactive);
          black_line   = 1'b0;
        end else begin
          v++;
        end
      end else begin
        h++;
      end
    end
  end

  // Outputs change only after a rising edge of the panel clock
  logic [26:0] outputs_last;
  bit          pnl_clk_last;

  always @(posedge core_clk) begin
    if (core_rst_n && {pnl_data, pnl_hs, pnl_vs, pnl_de} != outputs_last && !(pnl_clk && !pnl_clk_last)) begin
      edges_wrong++;
    end
    outputs_last = {pnl_data, pnl_hs, pnl_vs, pnl_de};
    pnl_clk_last = pnl_clk;
  end

  // Launch registers change 6 core cycles before the panel clock rises
  realtime launch_time;
  int      launch_gap_wrong;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) launch_time = 0.0;
    else if (pixel_phase == 4'd11) launch_time = $realtime;
  end

  always @(posedge pnl_clk) begin
    if (core_rst_n && launch_time > 0.0) begin
      if ($realtime - launch_time < 6.0 * CORE_PERIOD - 0.01 || $realtime - launch_time > 6.0 * CORE_PERIOD + 1.0) begin
        launch_gap_wrong++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Inputs change away from the clock edge
  task automatic wait_vblank();
    @(posedge core_clk iff vblank_start);
    #1;
  endtask

  initial begin
    errors         = 0;
    core_cycle     = 0;
    frame_number   = 0;
    skip_line      = -1;
    use_scan       = 1'b0;
    shown_frame    = 0;
    skip_first     = 1'b0;
    launch_time    = 0.0;
    expect_black   = 1'b1;
    black_line     = 1'b0;
    h              = 0;
    vtotal         = 9'(V_TOTAL_RESET);
    vactive        = 8'(V_ACTIVE_RESET);
    v              = V_ACTIVE_RESET;
    total_lines    = V_TOTAL_RESET;
    active_lines   = V_ACTIVE_RESET;
    link_frame     = 1'b1;
    display_black  = 1'b0;
    bist_active    = 1'b0;
    core_reset_req = 1'b0;
    rst_n          = 1'b0;
    #200;
    rst_n = 1'b1;

    // Full-size timing: the first line is the first blanking line
    wait_vblank();
    expect_black = 1'b0;
    wait_vblank();
    if (frame_cycles != V_TOTAL_RESET * H_TOTAL * PIXEL_DIVIDE) begin
      fail($sformatf("full frame took %0d core cycles", frame_cycles));
    end
    if (lines_written != V_ACTIVE_RESET) fail($sformatf("%0d lines written", lines_written));
    $display("full frame: %0d core cycles, %0d sync samples, %0d pixels", frame_cycles, sync_checks, pixels_checked);
    vtotal  = 9'(SHORT_TOTAL);
    vactive = 8'(SHORT_ACTIVE);

    // Short frames, through both write ports; the first period still holds
    // the blanking lines of the full-size frame
    wait_vblank();
    if (frame_cycles != (V_TOTAL_RESET - V_ACTIVE_RESET + SHORT_ACTIVE) * H_TOTAL * PIXEL_DIVIDE) begin
      fail($sformatf("changeover took %0d core cycles", frame_cycles));
    end
    repeat (3) begin
      wait_vblank();
      if (frame_cycles != SHORT_TOTAL * H_TOTAL * PIXEL_DIVIDE) begin
        fail($sformatf("short frame took %0d core cycles", frame_cycles));
      end
    end
    if (underruns != 0) fail("underrun with every line written");

    // A missing line is an underrun, and the rest of the frame is black
    skip_line = 3;
    wait (underruns == 1);
    black_line = 1'b1;
    wait_vblank();
    skip_line   = -1;
    if (underruns != 1) fail($sformatf("%0d underruns", underruns));

    // Black from frame control and during BIST, with normal timing
    display_black = 1'b1;
    expect_black  = 1'b1;
    wait_vblank();
    display_black = 1'b0;
    expect_black  = 1'b0;
    wait_vblank();
    repeat (3000) @(posedge core_clk);
    bist_active  = 1'b1;
    expect_black = 1'b1;
    wait_vblank();
    bist_active  = 1'b0;
    expect_black = 1'b0;
    wait_vblank();

    // A core reset in mid-frame restarts the timing at the first blanking line
    repeat (20000) @(posedge core_clk);
    core_reset_req <= 1'b1;
    repeat (16) @(posedge core_clk);
    core_reset_req <= 1'b0;
    h            = 0;
    v            = SHORT_ACTIVE;
    total_lines  = SHORT_TOTAL;
    active_lines = SHORT_ACTIVE;
    expect_black = 1'b0;
    black_line   = 1'b0;
    @(posedge core_rst_n);
    if (pnl_de || pnl_data != 0) fail("panel outputs not low in reset");
    wait_vblank();
    wait_vblank();
    wait_vblank();

    if (edges_wrong != 0) fail($sformatf("%0d output changes away from the panel clock edge", edges_wrong));
    if (launch_gap_wrong != 0) fail($sformatf("%0d launches not 6 cycles before the panel clock", launch_gap_wrong));
    $display("panel: %0d sync samples, %0d pixels, %0d lines, %0d writes checked", sync_checks, pixels_checked,
             lines_seen, writes);
    if (errors == 0 && pixels_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
