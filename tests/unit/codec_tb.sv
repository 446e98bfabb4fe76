// ----------------------------------------------------------------------------
// codec_tb.sv   Unit testbench of the codec encoder and decoders
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module codec_tb;
  import tcon_pkg::*;

  parameter int CANDIDATES = tcon_pkg::CANDIDATES_PER_PASS;

  localparam real PERIOD_NS   = 11.765;
  localparam int  GROUPS      = 1771;
  localparam int  WORDS       = 1000;
  localparam int  ENC_LATENCY = 11;

  // ==========================================================================
  // Clock, reset, vectors
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [463:0] group_vectors [GROUPS];
  logic [263:0] word_vectors  [WORDS];

  function automatic logic [191:0] group_input(int g);
    return group_vectors[g][463:272];
  endfunction

  function automatic logic [63:0] group_word(int g);
    return group_vectors[g][271:208];
  endfunction

  function automatic logic [6:0] group_error(int g);
    return group_vectors[g][206:200];
  endfunction

  function automatic logic [191:0] group_decoded(int g);
    return group_vectors[g][199:8];
  endfunction

  function automatic logic [6:0] group_bound(int g);
    return group_vectors[g][6:0];
  endfunction

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic         pix_valid;
  logic [23:0]  pix_data;
  logic [2:0]   pix_index;
  logic [2:0]   pix_bank;
  logic [10:0]  pix_addr;
  logic         enc_valid;
  logic [63:0]  enc_word;
  logic [2:0]   enc_bank;
  logic [10:0]  enc_addr;
  logic [6:0]   enc_error;

  logic         loop_valid;
  logic [191:0] loop_pixels;
  logic [6:0]   loop_bound;

  logic         word_valid;
  logic [63:0]  word;
  logic         dec_valid;
  logic [191:0] dec_pixels;
  logic [6:0]   dec_bound;

  frame_encoder #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_index (pix_index),
    .pix_bank  (pix_bank),
    .pix_addr  (pix_addr),
    .enc_valid (enc_valid),
    .enc_word  (enc_word),
    .enc_bank  (enc_bank),
    .enc_addr  (enc_addr),
    .enc_error (enc_error)
  );

  // Decodes the encoder's own words
  frame_decoder u_loop_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (enc_valid),
    .word       (enc_word),
    .dec_valid  (loop_valid),
    .dec_pixels (loop_pixels),
    .dec_bound  (loop_bound)
  );

  // Decodes arbitrary words
  frame_decoder u_word_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word       (word),
    .dec_valid  (dec_valid),
    .dec_pixels (dec_pixels),
    .dec_bound  (dec_bound)
  );

  // ==========================================================================
  // Encoder checks
  // ==========================================================================

  typedef struct {
    int group;
    int cycle;
  } sent_t;

  sent_t sent_queue [$];
  int    loop_queue [$];
  int    groups_sent = 0;
  int    groups_seen = 0;
  int    loops_seen = 0;
  int    total_seen = 0;
  int    total_loops = 0;

  function automatic int max_distance(logic [191:0] a, logic [191:0] b);
    int result = 0;
    for (int s = 0; s < 24; s++) begin
      int distance = int'(a[8*s +: 8]) - int'(b[8*s +: 8]);
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance > result) begin
        result = distance;
      end
    end
    return result;
  endfunction

  always @(negedge clk) begin
    if (rst_n && enc_valid) begin
      if (sent_queue.size() == 0) begin
        $error("cycle %0d: enc_valid with no group outstanding", cycle);
        errors++;
      end else begin
        automatic sent_t sent = sent_queue.pop_front();
        automatic int    g = sent.group;

        groups_seen++;
        if (cycle - sent.cycle != ENC_LATENCY) begin
          $error("group %0d: latency %0d cycles, expected %0d", g, cycle - sent.cycle, ENC_LATENCY);
          errors++;
        end
        if (enc_word !== group_word(g) || enc_error !== group_error(g)) begin
          $error("group %0d: word %016h error %0d, expected %016h error %0d", g, enc_word, enc_error,
                 group_word(g), group_error(g));
          errors++;
        end
        if (enc_bank !== 3'(g % 6) || enc_addr !== 11'(g / 6)) begin
          $error("group %0d: tag %0d/%0d, expected %0d/%0d", g, enc_bank, enc_addr, g % 6, g / 6);
          errors++;
        end
        loop_queue.push_back(g);
      end
    end
  end

  // Decoded copy of each encoded group, and the error bound property
  int loop_pending [$];

  always @(negedge clk) begin
    if (rst_n && enc_valid) begin
      loop_pending.push_back(cycle);
    end
    if (rst_n && loop_valid) begin
      if (loop_queue.size() == 0 || loop_pending.size() == 0) begin
        $error("cycle %0d: loop decoder output with no word", cycle);
        errors++;
      end else begin
        automatic int g = loop_queue.pop_front();
        automatic int word_cycle = loop_pending.pop_front();
        automatic int distance = max_distance(loop_pixels, group_input(g));

        loops_seen++;
        if (cycle - word_cycle != DEC_LATENCY) begin
          $error("group %0d: decoder latency %0d", g, cycle - word_cycle);
          errors++;
        end
        if (loop_pixels !== group_decoded(g) || loop_bound !== group_bound(g)) begin
          $error("group %0d: decoded %048h bound %0d, expected %048h bound %0d", g, loop_pixels, loop_bound,
                 group_decoded(g), group_bound(g));
          errors++;
        end
        if (distance > int'(loop_bound) || distance != int'(group_error(g))) begin
          $error("group %0d: decoded samples differ by up to %0d, bound %0d, reported error %0d", g, distance,
                 loop_bound, group_error(g));
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Word decoder checks
  // ==========================================================================

  int word_pending [$];
  int word_cycles [$];
  int words_seen = 0;

  always @(negedge clk) begin
    if (rst_n && dec_valid) begin
      if (word_pending.size() == 0) begin
        $error("cycle %0d: decoder output with no word", cycle);
        errors++;
      end else begin
        automatic int w = word_pending.pop_front();
        automatic int word_cycle = word_cycles.pop_front();

        words_seen++;
        if (cycle - word_cycle != DEC_LATENCY) begin
          $error("word %0d: decoder latency %0d", w, cycle - word_cycle);
          errors++;
        end
        if (dec_pixels !== word_vectors[w][199:8] || dec_bound !== word_vectors[w][6:0]) begin
          $error("word %0d: decoded %048h bound %0d, expected %048h bound %0d", w, dec_pixels, dec_bound,
                 word_vectors[w][199:8], word_vectors[w][6:0]);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_pixel();
    pix_valid = 1'b0;
    pix_data  = 24'($urandom);
    pix_index = 3'($urandom);
    pix_bank  = 3'($urandom);
    pix_addr  = 11'($urandom);
  endtask

  // Gap before each pixel; the tag is driven only with pixel 0, and garbage
  // elsewhere must not reach the output.
  task automatic send_group(int g, int pixel_gap_max, bit link_pattern);
    logic [191:0] pixels = group_input(g);

    for (int p = 0; p < 8; p++) begin
      int gap = (pixel_gap_max > 0) ? int'($urandom_range(pixel_gap_max)) : 0;

      if (link_pattern) begin
        gap = (p % 2 == 0 && p > 0) ? 1 : 0;
      end
      repeat (gap) begin
        @(negedge clk);
        idle_pixel();
      end
      @(negedge clk);
      pix_valid = 1'b1;
      pix_data  = pixels[24*p +: 24];
      pix_index = 3'(p);
      pix_bank  = (p == 0) ? 3'(g % 6) : 3'($urandom);
      pix_addr  = (p == 0) ? 11'(g / 6) : 11'($urandom);
      if (p == 7) begin
        sent_queue.push_back('{group: g, cycle: cycle});
        groups_sent++;
      end
    end
    @(negedge clk);
    idle_pixel();
  endtask

  // Groups back to back: one pixel per cycle, a new group every 8 cycles
  task automatic run_dense(int first, int last);
    int start_cycle;

    @(negedge clk);
    start_cycle = cycle;
    for (int g = first; g <= last; g++) begin
      logic [191:0] pixels = group_input(g);

      for (int p = 0; p < 8; p++) begin
        pix_valid = 1'b1;
        pix_data  = pixels[24*p +: 24];
        pix_index = 3'(p);
        pix_bank  = (p == 0) ? 3'(g % 6) : 3'($urandom);
        pix_addr  = (p == 0) ? 11'(g / 6) : 11'($urandom);
        if (p == 7) begin
          sent_queue.push_back('{group: g, cycle: cycle});
          groups_sent++;
        end
        @(negedge clk);
      end
    end
    idle_pixel();
    if (cycle - start_cycle != 8 * (last - first + 1)) begin
      $error("dense run took %0d cycles for %0d groups", cycle - start_cycle, last - first + 1);
      errors++;
    end
  endtask

  task automatic drain();
    repeat (ENC_LATENCY + DEC_LATENCY + 4) @(negedge clk);
    if (sent_queue.size() != 0 || groups_seen + loops_seen != 2 * groups_sent) begin
      $error("groups sent %0d, encoded %0d, decoded %0d, outstanding %0d", groups_sent, groups_seen, loops_seen,
             sent_queue.size());
      errors++;
    end
  endtask

  task automatic run_words();
    for (int w = 0; w < WORDS; w++) begin
      if (w >= WORDS / 2) begin
        repeat ($urandom_range(2)) begin
          @(negedge clk);
          word_valid = 1'b0;
          word = {$urandom, $urandom};
        end
      end
      @(negedge clk);
      word_valid = 1'b1;
      word = word_vectors[w][263:200];
      word_pending.push_back(w);
      word_cycles.push_back(cycle);
    end
    @(negedge clk);
    word_valid = 1'b0;
    repeat (DEC_LATENCY + 2) @(negedge clk);
  endtask

  // Reset while a group is in the passes; its word is dropped, and the first
  // cycle after reset starts a new group.
  task automatic reset_in_passes(int g);
    send_group(g, 0, 1'b0);
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    sent_queue.delete();
    groups_sent--;
    @(negedge clk);
    if (enc_valid || loop_valid || dec_valid) begin
      $error("valid output during reset");
      errors++;
    end
    rst_n = 1'b1;
    send_group(g + 1, 0, 1'b0);
    repeat (ENC_LATENCY + DEC_LATENCY + 4) @(negedge clk);
  endtask

  initial begin
    $readmemh("tests/cases/codec/groups.hex", group_vectors);
    $readmemh("tests/cases/codec/words.hex", word_vectors);
    if ($isunknown(group_vectors[GROUPS-1]) || $isunknown(word_vectors[WORDS-1])) begin
      $error("test vectors missing");
      errors++;
    end

    idle_pixel();
    word_valid = 1'b0;
    word = '0;
    repeat (3) @(negedge clk);
    if (enc_valid !== 1'b0 || loop_valid !== 1'b0 || dec_valid !== 1'b0) begin
      $error("valid outputs not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    // Back to back, then with random gaps, then at the link's pixel rate
    run_dense(0, GROUPS - 1);
    drain();
    for (int g = 0; g < GROUPS; g += 3) begin
      send_group(g, ($urandom_range(3) == 0) ? 3 : 0, 1'b0);
      repeat ($urandom_range(10)) @(negedge clk);
    end
    drain();
    for (int g = 1; g < GROUPS; g += 4) begin
      send_group(g, 0, 1'b1);
    end
    drain();

    reset_in_passes(100);
    total_seen += groups_seen;
    total_loops += loops_seen;
    groups_seen = 0;
    loops_seen = 0;
    groups_sent = 0;
    run_dense(200, 260);
    drain();
    total_seen += groups_seen;
    total_loops += loops_seen;

    run_words();
    if (words_seen != WORDS) begin
      $error("words decoded %0d of %0d", words_seen, WORDS);
      errors++;
    end

    $display("groups checked %0d, decoded %0d, words decoded %0d, cycles %0d", total_seen, total_loops, words_seen,
             cycle);
    $display("FIGURE codec_candidates %0d", CANDIDATES);
    $display("FIGURE codec_encoder_latency %0d", ENC_LATENCY);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 200000);
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
