// ----------------------------------------------------------------------------
// latency_check_tb.sv   Pixel latency from FIFO read to line buffer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module latency_check_tb;

  localparam real CORE_HALF_NS = 11.765 / 2.0;
  localparam real LINK_HALF_NS = 11.429 / 2.0;

  localparam int WIDTH          = 400;
  localparam int WORDS_PER_LINE = 600;
  localparam int MAX_LINES      = 240;

  logic        core_clk   = 1'b0;
  logic        link_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic [15:0] link_data  = '0;
  logic        link_valid = 1'b0;
  logic        link_ctrl  = 1'b0;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic [23:0] pnl_data;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(LINK_HALF_NS) link_clk = ~link_clk;

  tcon_core dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ctrl   (link_ctrl),
    .link_credit (link_credit),
    .link_rclk   (link_rclk),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .pnl_clk     (pnl_clk),
    .pnl_data    (pnl_data),
    .pnl_hs      (pnl_hs),
    .pnl_vs      (pnl_vs),
    .pnl_de      (pnl_de)
  );

  // ==========================================================================
  // Frame content
  // ==========================================================================

  int          lines = MAX_LINES;
  int          limit = 10;
  int          gap_percent = 20;
  logic [23:0] pixel [MAX_LINES][WIDTH];

  function automatic logic [15:0] line_word(int line, int index);
    int          pair  = index / 3;
    logic [23:0] first  = pixel[line][2 * pair];
    logic [23:0] second = pixel[line][2 * pair + 1];
    case (index % 3)
      0:       return {first[23:16], first[15:8]};
      1:       return {first[7:0], second[23:16]};
      default: return {second[15:8], second[7:0]};
    endcase
  endfunction

  function automatic logic [15:0] crc16(logic [15:0] crc, logic [15:0] word);
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      logic feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Link receiver: credits in, one word per link cycle out
  // ==========================================================================

  int credits      = 0;
  int idle_cycles  = 0;
  bit rclk_running = 1'b0;

  always @(posedge link_rclk) begin
    rclk_running = 1'b1;
    idle_cycles  = 0;
    if (link_credit) begin
      credits++;
    end
  end

  // The receiver forgets its credits when link_rclk stops for 4 cycles
  always @(posedge link_clk) begin
    idle_cycles++;
    if (idle_cycles > 4) begin
      credits = 0;
    end
  end

  task automatic drive(logic [15:0] word, logic control);
    @(negedge link_clk);
    link_data  <= word;
    link_ctrl  <= control;
    link_valid <= 1'b1;
  endtask

  task automatic idle();
    @(negedge link_clk);
    link_valid <= 1'b0;
  endtask

  task automatic send_frame();
    drive(16'hF5A0, 1'b1);
    for (int line = 0; line < lines; line++) begin
      logic [15:0] crc = 16'hFFFF;
      for (int index = 0; index < WORDS_PER_LINE; index++) begin
        logic [15:0] word = line_word(line, index);
        while (credits == 0) begin
          idle();
        end

        // Odd lines arrive with gaps, so the FIFO also runs near empty
        while (line % 2 == 1 && $urandom_range(99) < gap_percent) begin
          idle();
        end
        credits--;
        crc = crc16(crc, word);
        drive(word, 1'b0);
      end
      drive(crc, 1'b1);
    end
    idle();
  endtask

  // ==========================================================================
  // Probes: FIFO reads and line buffer writes, by core clock edge
  // ==========================================================================

  longint edge_count   = 0;
  longint read_edge [$];
  int     pixels_done  = 0;
  int     worst        = 0;
  int     best         = 1 << 30;
  longint total        = 0;
  int     histogram [32];
  int     errors       = 0;

  // Entry that completes pixel x of a line: w0 = {R0,G0}, w1 = {B0,R1},
  // w2 = {G1,B1}, two words to an entry, word 0 first
  function automatic int completing_entry(int line, int x);
    int word = (x % 2 == 0) ? 3 * (x / 2) + 1 : 3 * (x / 2) + 2;
    return line * (WORDS_PER_LINE / 2) + word / 2;
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (rst_n) begin
      if (dut.pop && !dut.head_entry.marker) begin
        if (!dut.load) begin
          $error("latency_check: a data entry was read outside an accepted link frame at edge %0d", edge_count);
          errors++;
        end
        read_edge.push_back(edge_count);
      end

      if (dut.u_panel.write_enable && dut.u_panel.link_wr_valid) begin
        int line;
        int x;
        int entry;
        int latency;
        line  = pixels_done / WIDTH;
        x     = pixels_done % WIDTH;
        entry = completing_entry(line, x);
        if (dut.u_panel.write_addr !== {line[0], 9'(x)} || dut.u_panel.write_data !== pixel[line][x]) begin
          $error("latency_check: line %0d pixel %0d written as %h at %h, expected %h at %h", line, x,
                 dut.u_panel.write_data, dut.u_panel.write_addr, pixel[line][x], {line[0], 9'(x)});
          errors++;
        end
        if (entry >= read_edge.size()) begin
          $error("latency_check: line %0d pixel %0d written before its entry was read", line, x);
          errors++;
        end else begin
          // Edges counted from the one that loads the FIFO read register
          // (cycle 1) to the one at which the line buffer takes the write
          latency = int'(edge_count - read_edge[entry] + 1);
          worst   = (latency > worst) ? latency : worst;
          best    = (latency < best) ? latency : best;
          total  += latency;
          histogram[(latency < 31) ? latency : 31]++;
        end
        pixels_done++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    if (lines < 1 || lines > MAX_LINES) begin
      $fatal(1, "latency_check: %0d lines asked for", lines);
    end
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < WIDTH; x++) begin
        pixel[line][x] = 24'($urandom);
      end
    end
    foreach (histogram[index]) begin
      histogram[index] = 0;
    end

    repeat (20) @(posedge core_clk);
    #3.1;
    rst_n = 1'b1;

    wait (rclk_running);
    fork
      send_frame();
      begin
        wait (pixels_done == lines * WIDTH);
      end
      begin
        // Lines after the first two wait for the panel, which starts in blanking
        repeat ((lines + 40) * 440 * 12) @(posedge core_clk);
        $error("latency_check: FAIL, time-out with %0d of %0d pixels written", pixels_done, lines * WIDTH);
        $finish;
      end
    join_any
    wait (pixels_done == lines * WIDTH);
    repeat (10) @(posedge core_clk);

    for (int index = 0; index < 32; index++) begin
      if (histogram[index] != 0) begin
        $display("latency_check: %0d pixels took %0d cycles", histogram[index], index);
      end
    end
    $display("latency_check: figure pixel_latency_cycles %0d (least %0d, mean %0.2f) over %0d pixels in %0d lines",
             worst, best, real'(total) / pixels_done, pixels_done, lines);
    if (errors != 0) begin
      $error("latency_check: FAIL, %0d pixels wrong or out of order", errors);
    end else if (worst > limit) begin
      $error("latency_check: FAIL, %0d cycles against the limit of %0d", worst, limit);
    end else begin
      $display("latency_check: PASS, %0d cycles against the limit of %0d", worst, limit);
    end
    $finish;
  end

endmodule
