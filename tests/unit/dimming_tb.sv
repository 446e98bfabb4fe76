// ----------------------------------------------------------------------------
// dimming_tb.sv   Unit testbench for the dimming histogram and levels
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dimming_tb;
  import tcon_pkg::*;

  localparam real PERIOD_NS = 11.765;
  localparam int  WIDTH     = 400;
  localparam int  HEIGHT    = 240;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_active = 1'b0;
  logic         px_valid = 1'b0;
  logic [23:0]  px_data = '0;
  logic [8:0]   px_x = '0;
  logic [7:0]   px_y = '0;
  logic         frame_accept = 1'b0;
  logic         frame_done = 1'b0;
  logic         busy;
  logic         hist_valid;
  logic [127:0] level_flat;
  logic         rd_req = 1'b0;
  logic [8:0]   rd_index = '0;
  logic         rd_ack;
  logic [15:0]  rd_data;
  logic         bist_fail;

  dimming dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .bist_active  (bist_active),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_x         (px_x),
    .px_y         (px_y),
    .frame_accept (frame_accept),
    .frame_done   (frame_done),
    .busy         (busy),
    .hist_valid   (hist_valid),
    .level_flat   (level_flat),
    .rd_req       (rd_req),
    .rd_index     (rd_index),
    .rd_ack       (rd_ack),
    .rd_data      (rd_data),
    .bist_bus     ('0),
    .bist_fail    (bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reference histogram and percentile
  // ==========================================================================

  int count_model [2][512];
  int count_half = 0;
  int done_half = 1;

  function automatic int zone_of(int x, int y);
    return (y / 60) * 4 + x / 100;
  endfunction

  function automatic int bin_of(logic [23:0] pixel);
    int high;
    high = pixel[23:16];
    if (pixel[15:8] > high) high = pixel[15:8];
    if (pixel[7:0] > high) high = pixel[7:0];
    return high >> 3;
  endfunction

  function automatic int expected_level(int half, int zone);
    longint total;
    longint cumulative;
    total = 0;
    for (int b = 0; b < 32; b++) begin
      total += count_model[half][zone * 32 + b];
    end
    if (total == 0) begin
      return 0;
    end
    cumulative = 0;
    for (int b = 0; b < 32; b++) begin
      cumulative += count_model[half][zone * 32 + b];
      if (100 * cumulative >= 99 * total) begin
        return 8 * b + 7;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Stimulus, driven on the falling edge
  // ==========================================================================

  task automatic send_pixel(int x, int y, logic [23:0] pixel);
    @(negedge clk);
    px_valid = 1'b1;
    px_x     = 9'(x);
    px_y     = 8'(y);
    px_data  = pixel;
    count_model[count_half][zone_of(x, y) * 32 + bin_of(pixel)]++;
  endtask

  task automatic send_gap(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      px_valid = 1'b0;
      px_x     = 9'($urandom);
      px_y     = 8'($urandom);
      px_data  = 24'($urandom);
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $error("busy for more than %0d cycles", limit);
        errors++;
        break;
      end
    end
  endtask

  task automatic start_frame();
    @(negedge clk);
    frame_accept = 1'b1;
    for (int i = 0; i < 512; i++) begin
      count_model[count_half][i] = 0;
    end
    @(negedge clk);
    frame_accept = 1'b0;
    if (!busy) begin
      $error("busy not raised by frame_accept");
      errors++;
    end
    wait_idle(600);
  endtask

  // frame_done in the cycle after the last pixel, so the scan waits for the
  // counts still in flight
  task automatic end_frame();
    @(negedge clk);
    px_valid   = 1'b0;
    frame_done = 1'b1;
    done_half  = count_half;
    count_half = 1 - count_half;
    @(negedge clk);
    frame_done = 1'b0;
    wait_idle(3000);
  endtask

  // Pixel cadence: 0 every cycle, 1 two of three cycles, 2 random gaps of 0 to 2
  task automatic cadence_gap(int cadence, int index);
    if (cadence == 1 && index % 2 == 1) begin
      send_gap(1);
    end else if (cadence == 2) begin
      send_gap($urandom_range(2));
    end
  endtask

  // ==========================================================================
  // Images
  // ==========================================================================

  task automatic image_flat(logic [23:0] pixel, int cadence);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        send_pixel(x, y, pixel);
        cadence_gap(cadence, y * WIDTH + x);
      end
    end
  endtask

  // Two bins in turn, so equal bins arrive 1, 2, 3 and more cycles apart
  task automatic image_alternating(logic [23:0] first, logic [23:0] second);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        case ((y / 4) % 3)
          0:       send_pixel(x, y, (x % 2 == 0) ? first : second);
          1:       send_pixel(x, y, ($urandom_range(1) == 0) ? first : second);
          default: send_pixel(x, y, ((x / 3) % 2 == 0) ? first : second);
        endcase
        cadence_gap(y % 3, y * WIDTH + x);
      end
    end
  endtask

  // Each zone draws its level from a bin range of its own, with rare bright outliers
  task automatic image_random();
    int cap [16];
    for (int z = 0; z < 16; z++) begin
      cap[z] = $urandom_range(31);
    end
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        logic [23:0] pixel;
        int          limit;
        limit = ($urandom_range(199) == 0) ? 255 : cap[zone_of(x, y)] * 8 + 7;
        pixel = {8'($urandom_range(limit)), 8'($urandom_range(limit)), 8'($urandom_range(limit))};
        send_pixel(x, y, pixel);
        cadence_gap(1, y * WIDTH + x);
      end
    end
  endtask

  // Scattered pixels with the lower half of the screen left empty
  task automatic image_scattered(int count);
    for (int k = 0; k < count; k++) begin
      send_pixel($urandom_range(WIDTH - 1), $urandom_range(HEIGHT / 2 - 1), 24'($urandom));
      cadence_gap(2, k);
    end
  endtask

  // Histograms on either side of the 99% boundary, in random order
  task automatic image_boundaries();
    int          zone_list [$];
    int          bin_list [$];
    int          pick;
    logic [23:0] pixel;
    int          zones [6] = '{0, 5, 10, 15, 3, 12};
    int          plan [6][3][2] = '{
      '{'{98, 3},   '{1, 10},  '{1, 20}},
      '{'{99, 5},   '{1, 30},  '{0, 0}},
      '{'{6000, 0}, '{0, 0},   '{0, 0}},
      '{'{1, 31},   '{0, 0},   '{0, 0}},
      '{'{5940, 2}, '{60, 9},  '{0, 0}},
      '{'{5939, 2}, '{61, 9},  '{0, 0}}
    };
    for (int z = 0; z < 6; z++) begin
      for (int part = 0; part < 3; part++) begin
        repeat (plan[z][part][0]) begin
          zone_list.push_back(zones[z]);
          bin_list.push_back(plan[z][part][1]);
        end
      end
    end
    while (zone_list.size() > 0) begin
      int zone;
      int bin;
      pick  = $urandom_range(zone_list.size() - 1);
      zone  = zone_list[pick];
      bin   = bin_list[pick];
      zone_list.delete(pick);
      bin_list.delete(pick);
      pixel = {8'($urandom_range(bin * 8, bin * 8 + 7)), 8'($urandom_range(bin * 8)), 8'($urandom_range(bin * 8))};
      send_pixel((zone % 4) * 100 + $urandom_range(99), (zone / 4) * 60 + $urandom_range(59), pixel);
      cadence_gap(2, pick);
    end
  endtask

  // ==========================================================================
  // Results: levels and readback
  // ==========================================================================

  // A readback waits while pixels arrive in every cycle, which the pixel
  // path allows for at most one line
  int readbacks = 0;
  bit readback_stop = 1'b0;

  task automatic readback(int index);
    int waited;
    int want;
    @(negedge clk);
    rd_req   = 1'b1;
    rd_index = 9'(index);
    want     = count_model[done_half][index] & 16'hFFFF;
    @(negedge clk);
    rd_req   = 1'b0;
    rd_index = 9'($urandom);
    waited   = 1;
    while (!rd_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        $error("readback of word %0d never acknowledged", index);
        errors++;
        return;
      end
    end
    readbacks++;
    if (int'(rd_data) != want) begin
      $error("readback of word %0d: got %0d, expected %0d", index, rd_data, want);
      errors++;
    end
  endtask

  task automatic check_frame(string name);
    int mismatches;
    mismatches = 0;
    if (!hist_valid) begin
      $error("%s: hist_valid low after the scan", name);
      errors++;
    end
    for (int z = 0; z < 16; z++) begin
      int want;
      want = expected_level(done_half, z);
      if (int'(level_flat[8*z +: 8]) != want) begin
        $error("%s: zone %0d level %0d, expected %0d", name, z, level_flat[8*z +: 8], want);
        errors++;
        mismatches++;
      end
    end
    for (int i = 0; i < 512; i++) begin
      readback(i);
    end
    $display("%s: levels %032h, %0d level mismatches", name, level_flat, mismatches);
  endtask

  // Random readbacks of the finished half while the next frame clears and counts
  task automatic background_readback();
    while (!readback_stop) begin
      readback($urandom_range(511));
      repeat ($urandom_range(20)) @(negedge clk);
    end
  endtask

  task automatic frame_with_readback(int kind);
    readback_stop = 1'b0;
    fork
      background_readback();
      begin
        start_frame();
        case (kind)
          0:       image_alternating(24'h08_10_00, 24'h00_00_C8);
          1:       image_random();
          default: image_scattered(30000);
        endcase
        send_gap(1);
        readback_stop = 1'b1;
      end
    join
    end_frame();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin : watchdog
    #(PERIOD_NS * 2000000);
    $error("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequence_main
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || hist_valid) begin
      $error("busy or hist_valid set after reset");
      errors++;
    end

    // Flat image, one pixel every cycle
    start_frame();
    image_flat(24'h40_50_60, 0);
    end_frame();
    check_frame("flat");

    // Alternating bins, readback while clearing and counting
    frame_with_readback(0);
    check_frame("alternating");

    // Random image
    frame_with_readback(1);
    check_frame("random");

    // Scattered pixels, empty zones give level 0
    frame_with_readback(2);
    check_frame("scattered");

    // Percentile boundaries
    start_frame();
    image_boundaries();
    end_frame();
    check_frame("boundaries");

    // Flat image, two of three cycles
    start_frame();
    image_flat(24'hFF_00_00, 1);
    end_frame();
    check_frame("flat cadence");

    // BIST invalidates the histogram and readback returns 0
    @(negedge clk);
    bist_active = 1'b1;
    repeat (3) @(negedge clk);
    if (hist_valid) begin
      $error("hist_valid still set during BIST");
      errors++;
    end
    @(negedge clk);
    rd_req   = 1'b1;
    rd_index = 9'd5;
    @(negedge clk);
    rd_req = 1'b0;
    repeat (3) @(negedge clk);
    bist_active = 1'b0;
    if (bist_acks != 1) begin
      $error("%0d readback acknowledges during BIST, expected 1", bist_acks);
      errors++;
    end

    repeat (8) @(negedge clk);
    $display("dimming_tb: %0d readbacks checked, %0d errors", readbacks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Readback acknowledge during BIST carries 0
  int bist_acks = 0;

  always @(negedge clk) begin
    if (rst_n && bist_active && rd_ack) begin
      bist_acks++;
      if (rd_data != 16'd0) begin
        $error("readback during BIST returned %0d", rd_data);
        errors++;
      end
    end
  end

endmodule
