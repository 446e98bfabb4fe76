// ----------------------------------------------------------------------------
// overdrive_tb.sv   Unit testbench for the overdrive tables and interpolation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module overdrive_tb;
  import tcon_pkg::*;

  localparam real PERIOD_NS = 11.765;
  localparam int  TAG_BITS  = 12;
  localparam int  LATENCY   = 4;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                bist_active = 1'b0;
  logic                px_valid = 1'b0;
  logic [23:0]         px_cur = '0;
  logic [23:0]         px_prev = '0;
  logic [6:0]          px_bound = '0;
  logic                px_od_on = 1'b0;
  logic                px_bypass_en = 1'b0;
  logic [TAG_BITS-1:0] px_tag = '0;
  logic                od_set = 1'b0;
  logic                out_valid;
  logic [23:0]         out_pixel;
  logic [TAG_BITS-1:0] out_tag;
  logic                tbl_wr_req = 1'b0;
  logic [1:0]          tbl_wr_color = '0;
  logic [7:0]          tbl_wr_cell = '0;
  logic                tbl_wr_high = 1'b0;
  logic [15:0]         tbl_wr_data = '0;
  logic                tbl_wr_ack;
  logic [2:0]          bist_fail;

  overdrive #(
    .TAG_BITS (TAG_BITS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .bist_active  (bist_active),
    .px_valid     (px_valid),
    .px_cur       (px_cur),
    .px_prev      (px_prev),
    .px_bound     (px_bound),
    .px_od_on     (px_od_on),
    .px_bypass_en (px_bypass_en),
    .px_tag       (px_tag),
    .od_set       (od_set),
    .out_valid    (out_valid),
    .out_pixel    (out_pixel),
    .out_tag      (out_tag),
    .tbl_wr_req   (tbl_wr_req),
    .tbl_wr_color (tbl_wr_color),
    .tbl_wr_cell  (tbl_wr_cell),
    .tbl_wr_high  (tbl_wr_high),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ack   (tbl_wr_ack),
    .bist_bus     ('0),
    .bist_fail    (bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Reference tables and arithmetic
  // ==========================================================================

  logic [7:0] table_byte [3][512][4];

  function automatic int interpolate(int c00, int c10, int c01, int c11, int fx, int fy);
    return (c00 * (16 - fx) * (16 - fy) + c10 * fx * (16 - fy) + c01 * (16 - fx) * fy + c11 * fx * fy + 128) >> 8;
  endfunction

  function automatic logic [23:0] expected_pixel(logic [23:0] cur, logic [23:0] prev, int bound, bit od_on,
                                                 bit bypass_en, bit set);
    logic [23:0] result;
    for (int c = 0; c < 3; c++) begin
      int cur_value;
      int prev_value;
      int distance;
      int word;
      cur_value  = cur[8*c +: 8];
      prev_value = prev[8*c +: 8];
      distance   = (cur_value > prev_value) ? cur_value - prev_value : prev_value - cur_value;
      word       = set * 256 + (cur_value >> 4) * 16 + (prev_value >> 4);
      if (!od_on || (bypass_en && distance <= bound)) begin
        result[8*c +: 8] = 8'(cur_value);
      end else begin
        // Channel bits [8c+7:8c] hold colour 2-c (red in the top byte)
        result[8*c +: 8] = 8'(interpolate(table_byte[2-c][word][0], table_byte[2-c][word][2], table_byte[2-c][word][1],
                                          table_byte[2-c][word][3], cur_value & 15, prev_value & 15));
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          interpolated = 0;
  logic [23:0] expect_pixel [$];
  int          expect_cycle [$];
  int          expect_tag [$];
  int          next_tag = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expect_pixel.size() == 0) begin
        $error("unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        logic [23:0] want;
        int          due;
        int          tag;
        want = expect_pixel.pop_front();
        due  = expect_cycle.pop_front();
        tag  = expect_tag.pop_front();
        checked++;
        if (out_pixel !== want || int'(out_tag) != tag || cycle != due) begin
          $error("pixel tag %0d: got %06h tag %0d at cycle %0d, expected %06h tag %0d at cycle %0d",
                 tag, out_pixel, out_tag, cycle, want, tag, due);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_pixel(logic [23:0] cur, logic [23:0] prev, int bound, bit od_on, bit bypass_en);
    px_valid     = 1'b1;
    px_cur       = cur;
    px_prev      = prev;
    px_bound     = 7'(bound);
    px_od_on     = od_on;
    px_bypass_en = bypass_en;
    px_tag       = TAG_BITS'(next_tag);
    expect_pixel.push_back(expected_pixel(cur, prev, bound, od_on, bypass_en, od_set));
    expect_cycle.push_back(cycle + LATENCY);
    expect_tag.push_back(next_tag % (1 << TAG_BITS));
    next_tag++;
    if (od_on) begin
      interpolated++;
    end
  endtask

  task automatic drive_idle();
    px_valid = 1'b0;
    px_cur   = $urandom;
    px_prev  = $urandom;
  endtask

  function automatic logic [23:0] near_pixel(logic [23:0] base, int spread);
    logic [23:0] result;
    for (int c = 0; c < 3; c++) begin
      int value;
      value = int'(base[8*c +: 8]) + $urandom_range(2 * spread) - spread;
      value = (value < 0) ? 0 : (value > 255) ? 255 : value;
      result[8*c +: 8] = 8'(value);
    end
    return result;
  endfunction

  // Random pixels, two of every three cycles
  task automatic run_pixels(int count, bit od_on_random, bit every_cycle);
    int sent;
    int phase;
    sent  = 0;
    phase = 0;
    while (sent < count) begin
      @(negedge clk);
      if (every_cycle || phase != 2) begin
        logic [23:0] cur;
        logic [23:0] prev;
        bit          od_on;
        cur   = $urandom;
        prev  = ($urandom_range(3) == 0) ? near_pixel(cur, 12) : 24'($urandom);
        od_on = od_on_random ? ($urandom_range(7) != 0) : 1'b1;
        drive_pixel(cur, prev, $urandom_range(16), od_on, $urandom_range(1));
        sent++;
      end else begin
        drive_idle();
      end
      phase = (phase == 2) ? 0 : phase + 1;
    end
    @(negedge clk);
    drive_idle();
  endtask

  // One 16-bit table write, waiting for its acknowledge
  task automatic write_table(int color, int entry, bit high, logic [15:0] data, bit update_model);
    int waited;
    @(negedge clk);
    tbl_wr_req   = 1'b1;
    tbl_wr_color = 2'(color);
    tbl_wr_cell  = 8'(entry);
    tbl_wr_high  = high;
    tbl_wr_data  = data;
    @(negedge clk);
    tbl_wr_req   = 1'b0;
    tbl_wr_color = 2'($urandom);
    tbl_wr_cell  = 8'($urandom);
    tbl_wr_data  = 16'($urandom);
    waited = 1;
    while (!tbl_wr_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        $error("table write to colour %0d entry %0d never acknowledged", color, entry);
        errors++;
        break;
      end
    end
    if (update_model && color < 3) begin
      int word;
      word = (od_set ? 0 : 256) + entry;
      table_byte[color][word][high ? 2 : 0] = data[7:0];
      table_byte[color][word][high ? 3 : 1] = data[15:8];
    end
  endtask

  // Every entry of the inactive set, with a few colour 3 writes among them
  task automatic load_inactive_set(int entries);
    for (int entry = 0; entry < entries; entry++) begin
      for (int color = 0; color < 3; color++) begin
        write_table(color, entry, 1'b0, 16'($urandom), 1'b1);
        write_table(color, entry, 1'b1, 16'($urandom), 1'b1);
      end
      if (entry % 37 == 0) begin
        write_table(3, entry, entry[0], 16'($urandom), 1'b1);
      end
    end
  endtask

  // Directed corner pixels
  task automatic run_corners();
    @(negedge clk);
    drive_pixel(24'h000000, 24'h000000, 0, 1'b1, 1'b0);
    @(negedge clk);
    drive_pixel(24'hFFFFFF, 24'hFFFFFF, 0, 1'b1, 1'b0);
    @(negedge clk);
    drive_pixel(24'hF0F0F0, 24'h0F0F0F, 0, 1'b1, 1'b0);
    @(negedge clk);
    drive_pixel(24'h102030, 24'h102030, 0, 1'b1, 1'b1);
    @(negedge clk);
    drive_pixel(24'h40_40_40, 24'h44_3C_45, 4, 1'b1, 1'b1);
    @(negedge clk);
    drive_pixel(24'h40_40_40, 24'h44_3B_45, 4, 1'b1, 1'b1);
    @(negedge clk);
    drive_pixel(24'h00_FF_80, 24'hFF_00_80, 64, 1'b1, 1'b1);
    @(negedge clk);
    drive_pixel(24'h12_34_56, 24'h65_43_21, 0, 1'b0, 1'b0);
    @(negedge clk);
    drive_idle();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin : watchdog
    #(PERIOD_NS * 400000);
    $error("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequence_main
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Set 1 loaded with the pixel path idle, then read through it
    od_set = 1'b0;
    load_inactive_set(256);
    @(negedge clk);
    od_set = 1'b1;
    run_corners();
    run_pixels(2000, 1'b1, 1'b0);

    // Set 0 loaded while pixels read set 1 in two of three cycles
    fork
      load_inactive_set(256);
      run_pixels(4000, 1'b1, 1'b0);
    join
    repeat (LATENCY + 1) @(negedge clk);
    od_set = 1'b0;
    run_corners();
    run_pixels(3000, 1'b0, 1'b0);

    // Part of set 1 rewritten under traffic, with a write held off by a
    // burst of pixels in every cycle
    fork
      load_inactive_set(64);
      begin
        run_pixels(300, 1'b1, 1'b0);
        run_pixels(40, 1'b0, 1'b1);
        run_pixels(600, 1'b1, 1'b0);
      end
    join
    repeat (LATENCY + 1) @(negedge clk);
    od_set = 1'b1;
    run_pixels(2000, 1'b0, 1'b0);

    // Writes during BIST complete without reaching a table
    @(negedge clk);
    bist_active = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
      write_table(entry % 3, entry, entry[0], 16'($urandom), 1'b0);
    end
    @(negedge clk);
    bist_active = 1'b0;
    repeat (2) @(negedge clk);
    od_set = 1'b0;
    run_pixels(1500, 1'b0, 1'b0);

    // Overdrive off passes every pixel unchanged
    for (int k = 0; k < 200; k++) begin
      @(negedge clk);
      drive_pixel(24'($urandom), 24'($urandom), $urandom_range(127), 1'b0, $urandom_range(1));
    end
    @(negedge clk);
    drive_idle();

    repeat (LATENCY + 4) @(negedge clk);
    if (expect_pixel.size() != 0) begin
      $error("%0d pixels never came out", expect_pixel.size());
      errors++;
    end
    if (interpolated < 10000) begin
      $error("only %0d pixels were interpolated", interpolated);
      errors++;
    end
    $display("overdrive_tb: %0d pixels checked, %0d through the tables, %0d errors", checked, interpolated, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
