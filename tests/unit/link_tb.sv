// ----------------------------------------------------------------------------
// link_tb.sv   Link intake, FIFO, credits and frame control bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module link_tb;
  import tcon_pkg::*;

  localparam real CORE_PERIOD  = 11.765;
  localparam real LINK_PERIOD  = 11.429;
  localparam int  VACTIVE      = 4;
  localparam int  VTOTAL       = 9;
  localparam int  WORDS        = WORDS_PER_LINE;
  localparam int  LATENCY      = 7;
  localparam int  RESERVE      = 2 * FIFO_DATA_ENTRIES;
  localparam int  MAX_FRAMES   = 16;
  localparam int  FRAME_PIXELS = VACTIVE * H_ACTIVE;

  logic core_clk;
  logic link_clk;
  logic rst_n;
  logic link_reset_req;
  logic core_reset_req;
  logic [7:0] vactive_reg;
  int   errors;
  int   core_cycle;
  int   link_cycle;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 1'b0;
    #3.1;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge link_clk) link_cycle <= link_cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        link_clk_tree;
  logic        link_rclk;
  logic        pnl_clk;
  logic        pnl_out_clk;
  logic [3:0]  pixel_phase;
  logic        core_rst_n;
  logic        fifo_rst_n;
  logic        link_rst_n;

  logic [15:0] link_data;
  logic        link_valid;
  logic        link_ctrl;
  logic        link_credit;
  logic        fifo_write;
  fifo_entry_t fifo_write_entry;
  logic [5:0]  fifo_count;
  logic [6:0]  grant_count;
  logic        crc_error_toggle;
  logic        framing_error_toggle;
  logic        head_valid;
  fifo_entry_t head_entry;
  logic        pop;
  logic        grant;
  logic        grant_room;
  logic [6:0]  grant_outstanding;
  logic        crc_error_pulse;
  logic        framing_error_pulse;

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .link_clk_in    (link_clk),
    .spi_sclk_in    (1'b0),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .link_reset_req (link_reset_req),
    .core_reset_req (core_reset_req),
    .link_clk       (link_clk_tree),
    .spi_clk        (),
    .pnl_clk        (pnl_clk),
    .pnl_out_clk    (pnl_out_clk),
    .link_rclk      (link_rclk),
    .pixel_phase    (pixel_phase),
    .reg_rst_n      (),
    .core_rst_n     (core_rst_n),
    .fifo_rst_n     (fifo_rst_n),
    .link_rst_n     (link_rst_n)
  );

  link_rx u_link_rx (
    .clk                  (link_clk_tree),
    .rst_n                (link_rst_n),
    .link_data            (link_data),
    .link_valid           (link_valid),
    .link_ctrl            (link_ctrl),
    .fifo_write           (fifo_write),
    .fifo_entry           (fifo_write_entry),
    .fifo_count           (fifo_count),
    .grant_count          (grant_count),
    .link_credit          (link_credit),
    .crc_error_toggle     (crc_error_toggle),
    .framing_error_toggle (framing_error_toggle)
  );

  link_fifo u_link_fifo (
    .link_clk             (link_clk_tree),
    .link_rst_n           (link_rst_n),
    .wr_en                (fifo_write),
    .wr_entry             (fifo_write_entry),
    .wr_count             (fifo_count),
    .grant_count          (grant_count),
    .crc_error_toggle     (crc_error_toggle),
    .framing_error_toggle (framing_error_toggle),
    .clk                  (core_clk),
    .rst_n                (fifo_rst_n),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .pop                  (pop),
    .grant                (grant),
    .grant_room           (grant_room),
    .grant_outstanding    (grant_outstanding),
    .crc_error_pulse      (crc_error_pulse),
    .framing_error_pulse  (framing_error_pulse)
  );

  logic         load;
  logic         path_ready;
  logic         path_clear;
  logic         frame_start;
  logic         prefetch_request;
  logic [2:0]   prefetch_bank;
  logic [10:0]  prefetch_addr;
  logic [7:0]   frame_vactive;
  logic         vblank_start;
  logic         vblank_line;
  logic         line_read_done;
  logic         line_written;
  logic         underrun;
  logic         link_frame;
  logic         display_black;
  logic         hist_busy;
  logic         frame_accept;
  logic         frame_done;
  logic         group_written;
  logic         rd_en;
  logic [2:0]   rd_bank;
  logic [10:0]  rd_addr;
  logic         rd_valid;
  logic         prev_word_valid;
  logic         scan_word_valid;
  logic         prev_dec_valid;
  logic [191:0] prev_dec_pixels;
  logic [6:0]   prev_dec_bound;
  logic         scan_dec_valid;
  logic [191:0] scan_dec_pixels;
  logic         scan_wr_valid;
  logic [9:0]   scan_wr_addr;
  logic [23:0]  scan_wr_data;
  logic         store_valid;
  logic         od_set;
  logic [7:0]   od_lines;
  logic         pix_od_on;
  logic         abort_pulse;
  logic         pix_valid;
  logic [23:0]  pix_data;
  logic [23:0]  pix_prev;
  logic [6:0]   pix_bound;
  logic [8:0]   pix_x;
  logic [7:0]   pix_y;
  logic [2:0]   pix_index;
  logic [2:0]   pix_bank;
  logic [10:0]  pix_addr;
  logic [9:0]   pix_lb_addr;
  logic         od_valid;
  logic [23:0]  od_pixel;
  logic [9:0]   od_addr;
  logic [23:0]  pnl_data;
  logic         pnl_hs;
  logic         pnl_vs;
  logic         pnl_de;

  frame_control u_frame_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .fifo_clear        (~fifo_rst_n),
    .bist_active       (1'b0),
    .od_enable         (1'b1),
    .od_swap           (1'b0),
    .frame_vactive     (frame_vactive),
    .head_valid        (head_valid),
    .head_marker       (head_entry.marker),
    .pop               (pop),
    .grant             (grant),
    .grant_room        (grant_room),
    .grant_outstanding (grant_outstanding),
    .load              (load),
    .path_ready        (path_ready),
    .path_clear        (path_clear),
    .frame_start       (frame_start),
    .prefetch_request  (prefetch_request),
    .prefetch_bank     (prefetch_bank),
    .prefetch_addr     (prefetch_addr),
    .vblank_start      (vblank_start),
    .vblank_line       (vblank_line),
    .line_read_done    (line_read_done),
    .line_written      (line_written),
    .underrun          (underrun),
    .link_frame        (link_frame),
    .display_black     (display_black),
    .hist_busy         (hist_busy),
    .frame_accept      (frame_accept),
    .frame_done        (frame_done),
    .group_written     (group_written),
    .rd_en             (rd_en),
    .rd_bank           (rd_bank),
    .rd_addr           (rd_addr),
    .rd_valid          (rd_valid),
    .prev_word_valid   (prev_word_valid),
    .scan_word_valid   (scan_word_valid),
    .scan_dec_valid    (scan_dec_valid),
    .scan_dec_pixels   (scan_dec_pixels),
    .scan_wr_valid     (scan_wr_valid),
    .scan_wr_addr      (scan_wr_addr),
    .scan_wr_data      (scan_wr_data),
    .store_valid       (store_valid),
    .od_set            (od_set),
    .od_lines          (od_lines),
    .abort_pulse       (abort_pulse)
  );

  pixel_unpack u_pixel_unpack (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .head_entry       (head_entry),
    .load             (load),
    .path_ready       (path_ready),
    .path_clear       (path_clear),
    .frame_start      (frame_start),
    .od_lines         (od_lines),
    .prefetch_request (prefetch_request),
    .prefetch_bank    (prefetch_bank),
    .prefetch_addr    (prefetch_addr),
    .dec_valid        (prev_dec_valid),
    .dec_pixels       (prev_dec_pixels),
    .dec_bound        (prev_dec_bound),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_prev         (pix_prev),
    .pix_bound        (pix_bound),
    .pix_od_on        (pix_od_on),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_index        (pix_index),
    .pix_bank         (pix_bank),
    .pix_addr         (pix_addr),
    .pix_lb_addr      (pix_lb_addr)
  );

  panel u_panel (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .bist_active    (1'b0),
    .pnl_out_clk    (pnl_out_clk),
    .pixel_phase    (pixel_phase),
    .vtotal         (9'(VTOTAL)),
    .vactive        (vactive_reg),
    .frame_vactive  (frame_vactive),
    .link_frame     (link_frame),
    .display_black  (display_black),
    .link_wr_valid  (od_valid),
    .link_wr_addr   (od_addr),
    .link_wr_data   (od_pixel),
    .scan_wr_valid  (scan_wr_valid),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .vblank_start   (vblank_start),
    .vblank_line    (vblank_line),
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
  // Models of the codec, frame store, overdrive and histogram
  // ==========================================================================

  // A stored group decodes to pixels that name the group and the pixel
  function automatic logic [23:0] stored_pixel(input int group, input int index);
    return {group[13:0], index[2:0], 7'h35};
  endfunction

  logic [RD_LATENCY-1:0] store_valid_pipe;
  int                    store_group_pipe [RD_LATENCY];
  logic [1:0]            prev_dec_pipe;
  logic [1:0]            scan_dec_pipe;
  int                    prev_dec_group [2];
  int                    scan_dec_group [2];
  int                    read_group;

  assign rd_valid = store_valid_pipe[RD_LATENCY-1];
  assign read_group = store_group_pipe[RD_LATENCY-1];

  always @(posedge core_clk) begin
    store_valid_pipe    <= {store_valid_pipe[RD_LATENCY-2:0], rd_en};
    store_group_pipe[0] <= int'(rd_addr) * BANKS + int'(rd_bank);
    for (int i = 1; i < RD_LATENCY; i++) begin
      store_group_pipe[i] <= store_group_pipe[i-1];
    end
    prev_dec_pipe     <= {prev_dec_pipe[0], prev_word_valid};
    scan_dec_pipe     <= {scan_dec_pipe[0], scan_word_valid};
    prev_dec_group[0] <= read_group;
    prev_dec_group[1] <= prev_dec_group[0];
    scan_dec_group[0] <= read_group;
    scan_dec_group[1] <= scan_dec_group[0];
  end

  assign prev_dec_valid = prev_dec_pipe[1];
  assign scan_dec_valid = scan_dec_pipe[1];
  assign prev_dec_bound = prev_dec_group[1][6:0];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      prev_dec_pixels[24*p +: 24] = stored_pixel(prev_dec_group[1], p);
      scan_dec_pixels[24*p +: 24] = stored_pixel(scan_dec_group[1], p);
    end
  end

  // Overdrive passes pixels through in its 4-cycle latency
  localparam int OD_LATENCY = 4;
  logic [OD_LATENCY-1:0] od_valid_pipe;
  logic [23:0]           od_pixel_pipe [OD_LATENCY];
  logic [9:0]            od_addr_pipe  [OD_LATENCY];

  always @(posedge core_clk) begin
    od_valid_pipe    <= {od_valid_pipe[OD_LATENCY-2:0], pix_valid};
    od_pixel_pipe[0] <= pix_data;
    od_addr_pipe[0]  <= pix_lb_addr;
    for (int i = 1; i < OD_LATENCY; i++) begin
      od_pixel_pipe[i] <= od_pixel_pipe[i-1];
      od_addr_pipe[i]  <= od_addr_pipe[i-1];
    end
  end

  assign od_valid = od_valid_pipe[OD_LATENCY-1];
  assign od_pixel = od_pixel_pipe[OD_LATENCY-1];
  assign od_addr  = od_addr_pipe[OD_LATENCY-1];

  // The encoder writes a group 11 cycles after its last pixel
  logic [10:0] encoder_pipe;

  always @(posedge core_clk) begin
    encoder_pipe <= {encoder_pipe[9:0], pix_valid & (pix_index == 3'd7)};
  end

  assign group_written = encoder_pipe[10];

  // The histogram clears 512 words after acceptance and scans after frame end
  int hist_count;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_count <= 0;
    end else if (frame_accept) begin
      if (hist_busy) fail("frame accepted while the histogram is busy");
      hist_count <= 513;
    end else if (frame_done) begin
      hist_count <= 100;
    end else if (hist_count != 0) begin
      hist_count <= hist_count - 1;
    end
  end

  assign hist_busy = (hist_count > 0) && (hist_count < 513);

  always @(posedge core_clk) begin
    if (core_rst_n && pix_valid && hist_busy) fail("pixel while the histogram is busy");
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  typedef struct {
    bit          ctrl;
    bit [15:0]   data;
    int          frame;
    int          line;
    int          word;
    int          pause;
  } link_word_t;

  localparam int PAUSE_CYCLES = 3 * H_TOTAL * PIXEL_DIVIDE;

  logic [23:0]  frame_pixels [MAX_FRAMES][FRAME_PIXELS];
  link_word_t   send_queue[$];
  int           frames_built;
  int           credits;
  int           rclk_edges;
  int           rclk_quiet;
  int           credits_received;
  int           data_words_sent;
  link_word_t   delay_line [LATENCY];
  bit           delay_valid [LATENCY];
  int           line_first [MAX_FRAMES][VACTIVE];
  int           line_last [MAX_FRAMES][VACTIVE];
  int           stalls [MAX_FRAMES];
  bit           sending;
  bit           stopped;
  int           quiet_length;
  int           rclk_stops;
  bit           direct_start;
  int           corrupt_crc_frame;
  int           cut_line_frame;
  int           pause_frame;
  int           words_sent [MAX_FRAMES];

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // Queue one frame of random pixels, with errors planted on request
  task automatic build_frame();
    int          id;
    logic [15:0] words [WORDS];
    logic [15:0] crc;
    link_word_t  item;
    id = frames_built;
    frames_built++;
    for (int p = 0; p < FRAME_PIXELS; p++) begin
      frame_pixels[id][p] = 24'($urandom);
    end
    send_queue.push_back('{ctrl: 1'b1, data: FRAME_START_WORD, frame: id, line: -1, word: -1, pause: 0});
    for (int y = 0; y < VACTIVE; y++) begin
      for (int k = 0; k < H_ACTIVE / 2; k++) begin
        logic [23:0] a;
        logic [23:0] b;
        a = frame_pixels[id][y * H_ACTIVE + 2 * k];
        b = frame_pixels[id][y * H_ACTIVE + 2 * k + 1];
        words[3 * k]     = a[23:8];
        words[3 * k + 1] = {a[7:0], b[23:16]};
        words[3 * k + 2] = b[15:0];
      end
      crc = 16'hFFFF;
      for (int w = 0; w < WORDS; w++) begin
        crc = crc_step(crc, words[w]);
        if (id == pause_frame && y == 2 && w == 100) begin
          send_queue.push_back('{ctrl: 1'b0, data: 16'h0000, frame: id, line: y, word: -2, pause: PAUSE_CYCLES});
        end
        if (id == cut_line_frame && y == 1 && w == 301) begin
          send_queue.push_back('{ctrl: 1'b1, data: 16'h1234, frame: id, line: y, word: -1, pause: 0});
        end
        send_queue.push_back('{ctrl: 1'b0, data: words[w], frame: id, line: y, word: w, pause: 0});
      end
      if (id == corrupt_crc_frame && y == 2) begin
        crc = ~crc;
      end
      send_queue.push_back('{ctrl: 1'b1, data: crc, frame: id, line: y, word: -1, pause: 0});
    end
  endtask

  // Credits come on the returned clock
  always @(posedge link_rclk) begin
    rclk_edges++;
    if (link_credit) begin
      credits++;
      credits_received++;
    end
  end

  // One word a cycle at most, a data word only with a credit in hand, and
  // every word reaches the pins LATENCY cycles after its credit was used.
  always @(posedge link_clk) begin
    link_word_t item;
    bit         item_valid;
    #1;
    if (rclk_edges == 0) begin
      rclk_quiet++;
    end else begin
      quiet_length = rclk_quiet;
      rclk_quiet   = 0;
    end
    rclk_edges = 0;
    if (rclk_quiet == 0) begin
      if (stopped) begin
        rclk_stops++;
        if (quiet_length < 16) fail($sformatf("link_rclk held low for only %0d link cycles", quiet_length));
      end
      stopped = 1'b0;
    end else if (rclk_quiet >= 4 && !stopped) begin
      stopped = 1'b1;
      credits = 0;
      send_queue.delete();
      for (int i = 0; i < LATENCY; i++) delay_valid[i] = 1'b0;
    end

    if (direct_start) begin
      direct_start = 1'b0;
      for (int i = 0; i < LATENCY; i++) delay_valid[i] = 1'b0;
      delay_valid[LATENCY-1] = 1'b1;
      delay_line[LATENCY-1]  = send_queue.pop_front();
    end

    item_valid = 1'b0;
    if (sending && send_queue.size() != 0 && send_queue[0].word == -2) begin
      if (send_queue[0].pause > 0) send_queue[0].pause--;
      else void'(send_queue.pop_front());
    end else if (sending && send_queue.size() != 0) begin
      if (send_queue[0].ctrl || credits > 0) begin
        item       = send_queue.pop_front();
        item_valid = 1'b1;
        if (!item.ctrl) begin
          credits--;
          data_words_sent++;
          words_sent[item.frame]++;
        end
      end else if (send_queue[0].word > 0) begin
        stalls[send_queue[0].frame]++;
      end
    end

    link_valid = delay_valid[LATENCY-1];
    link_ctrl  = delay_valid[LATENCY-1] ? delay_line[LATENCY-1].ctrl : 1'b0;
    link_data  = delay_valid[LATENCY-1] ? delay_line[LATENCY-1].data : 16'h0000;
    if (delay_valid[LATENCY-1] && delay_line[LATENCY-1].ctrl && delay_line[LATENCY-1].line < 0) begin
      marker_frames.push_back(delay_line[LATENCY-1].frame);
    end
    if (delay_valid[LATENCY-1] && !delay_line[LATENCY-1].ctrl) begin
      if (delay_line[LATENCY-1].word == 0) begin
        line_first[delay_line[LATENCY-1].frame][delay_line[LATENCY-1].line] = link_cycle;
      end
      if (delay_line[LATENCY-1].word == WORDS - 1) begin
        line_last[delay_line[LATENCY-1].frame][delay_line[LATENCY-1].line] = link_cycle;
      end
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      delay_line[i]  = delay_line[i-1];
      delay_valid[i] = delay_valid[i-1];
    end
    delay_line[0]  = item;
    delay_valid[0] = item_valid;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int entries_popped;
  int words_refunded;
  int credit_peak;
  int occupancy_peak;
  int crc_errors;
  int framing_errors;
  int accepts;
  int aborts;
  int completes;
  logic [5:0] write_gray_last;
  logic [5:0] read_gray_last;
  logic [6:0] grant_gray_last;

  // Credits never exceed the FIFO reserve: credits received less the words
  // that left through pops or refunded drops
  always @(posedge core_clk) begin
    int held;
    if (fifo_rst_n) begin
      if (pop && !head_entry.marker) entries_popped++;
      held = credits_received - 2 * entries_popped - words_refunded;
      if (held > credit_peak) credit_peak = held;
      if (held > RESERVE) fail($sformatf("%0d credits outstanding", held));
    end else begin
      credits_received = 0;
      entries_popped   = 0;
      words_refunded   = 0;
    end
  end

  always @(posedge link_clk_tree) begin
    if (link_rst_n && u_link_rx.refund) words_refunded++;
    if (link_rst_n && fifo_count > occupancy_peak) occupancy_peak = fifo_count;
    if (fifo_count > 6'(FIFO_DEPTH)) fail("FIFO occupancy above its depth");
    if (fifo_write && fifo_count == 6'(FIFO_DEPTH)) fail("write into a full FIFO");
  end

  // Gray pointers change one bit a cycle of their own clock
  bit link_run_last;
  bit core_run_last;
  int gray_checks;

  // A reset clears the pointers at once, which is exempt
  always @(posedge link_clk_tree) begin
    if (link_rst_n && link_run_last) begin
      if ($countones(u_link_fifo.write_gray ^ write_gray_last) > 1) fail("write pointer moved two bits");
      gray_checks++;
    end
    write_gray_last <= u_link_fifo.write_gray;
    link_run_last   <= link_rst_n;
  end

  always @(posedge core_clk) begin
    if (fifo_rst_n && core_run_last) begin
      if ($countones(u_link_fifo.read_gray ^ read_gray_last) > 1) fail("read pointer moved two bits");
      if ($countones(u_link_fifo.grant_gray ^ grant_gray_last) > 1) fail("grant counter moved two bits");
      gray_checks++;
    end
    read_gray_last  <= u_link_fifo.read_gray;
    grant_gray_last <= u_link_fifo.grant_gray;
    core_run_last   <= fifo_rst_n;
  end

  // A frame sent straight after a core or pad reset is accepted in the
  // first blanking line, before a second start of blanking
  int vblanks_since_reset;
  int late_accepts;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vblanks_since_reset = 0;
    end else begin
      if (vblank_start) vblanks_since_reset++;
      if (frame_accept && vblanks_since_reset == 1 && !vblank_start) late_accepts++;
    end
  end

  always @(posedge core_clk) begin
    if (crc_error_pulse) crc_errors++;
    if (framing_error_pulse) framing_errors++;
    if (frame_accept) accepts++;
    if (abort_pulse) aborts++;
    if (frame_done) completes++;
  end

  // ==========================================================================
  // Pixel path checks
  // ==========================================================================

  int marker_frames[$];
  int current_frame;
  int skip_frame;
  int pixels_checked;
  int pop_cycle [$];
  int pixel_count;
  int latency_max;
  int latency_min;
  int prev_checked;

  // Each acceptance takes the frame whose FRAME_START is oldest in the FIFO
  bit od_expected;

  always @(posedge core_clk) begin
    if (core_rst_n && frame_start) begin
      od_expected = store_valid;
      current_frame = (marker_frames.size() != 0) ? marker_frames.pop_front() : -1;
      pixel_count   = 0;
      pop_cycle.delete();
    end
    if (core_rst_n && load) begin
      pop_cycle.push_back(core_cycle);
    end
  end

  // Line buffer writes carry the frame's pixels in order, and each one
  // comes 7 or 8 cycles after the pop of the last entry it needs.
  always @(posedge core_clk) begin
    if (core_rst_n && od_valid && current_frame >= 0 && current_frame != skip_frame) begin
      int x;
      int y;
      int needed;
      int latency;
      x = pixel_count % H_ACTIVE;
      y = pixel_count / H_ACTIVE;
      if (od_addr != {y[0], x[8:0]}) begin
        fail($sformatf("write address %h for pixel %0d", od_addr, pixel_count));
      end
      if (od_pixel != frame_pixels[current_frame][pixel_count]) begin
        fail($sformatf("frame %0d pixel %0d: %h, expected %h", current_frame, pixel_count, od_pixel,
                       frame_pixels[current_frame][pixel_count]));
      end
      needed  = (pixel_count / 4) * 3 + ((pixel_count % 4 == 3) ? 2 : pixel_count % 4);
      latency = core_cycle - pop_cycle[needed] + 1;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      pixel_count++;
      pixels_checked++;
    end
  end

  // Previous-frame pixels and bound reach the pixel register with the pixel
  always @(posedge core_clk) begin
    if (core_rst_n && pix_valid) begin
      int group;
      group = int'(pix_y) * GROUPS_PER_LINE + int'(pix_x) / 8;
      if (pix_prev != stored_pixel(group, int'(pix_index)) || pix_bound != 7'(group)) begin
        fail($sformatf("previous pixel of group %0d index %0d is %h", group, pix_index, pix_prev));
      end
      if (int'(pix_addr) * BANKS + int'(pix_bank) != group) fail("bank and address of the group");
      if (pix_od_on != od_expected) fail($sformatf("overdrive %b for a frame accepted with store-valid %b", pix_od_on,
                                                   od_expected));
      prev_checked++;
    end
  end

  // ==========================================================================
  // Panel output
  // ==========================================================================

  int shown_link_pixels;
  int shown_store_pixels;
  int shown_blank_pixels;
  int shown_x;
  int shown_y;
  int shown_frame;
  bit vs_last;
  bit de_last;

  bit launch_black;
  bit launch_link;
  bit out_black;
  bit out_link;

  // The frame state that each shown pixel was launched with
  always @(posedge core_clk) begin
    if (pixel_phase == 4'd11) begin
      launch_black <= u_panel.black;
      launch_link  <= link_frame;
    end
  end

  always @(posedge pnl_clk) begin
    out_black <= launch_black;
    out_link  <= launch_link;
  end

  always @(negedge pnl_clk) begin
    if (pnl_vs && !vs_last) begin
      shown_y = 0;
    end
    if (pnl_de) begin
      if (!de_last) shown_x = 0;
      if (out_black) begin
        if (pnl_data != 24'h0) fail("black frame shows a pixel");
      end else if (out_link) begin
        if (shown_frame >= 0) begin
          if (pnl_data != frame_pixels[shown_frame][shown_y * H_ACTIVE + shown_x]) begin
            fail($sformatf("panel shows %h at %0d,%0d of frame %0d", pnl_data, shown_x, shown_y, shown_frame));
          end
          shown_link_pixels++;
        end
      end else if (shown_y >= VACTIVE) begin
        if (pnl_data != 24'h0) fail($sformatf("store frame shows %h beyond the stored lines", pnl_data));
        shown_blank_pixels++;
      end else begin
        if (pnl_data != stored_pixel(shown_y * GROUPS_PER_LINE + shown_x / 8, shown_x % 8)) begin
          fail($sformatf("store frame shows %h at %0d,%0d", pnl_data, shown_x, shown_y));
        end
        shown_store_pixels++;
      end
      shown_x++;
    end else if (de_last) begin
      shown_y++;
    end
    vs_last = pnl_vs;
    de_last = pnl_de;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_frames(input int count);
    repeat (count) begin
      @(posedge core_clk iff vblank_start);
    end
  endtask

  task automatic check_bursts(input int frame, input string label);
    for (int y = 0; y < VACTIVE; y++) begin
      if (line_last[frame][y] - line_first[frame][y] != WORDS - 1) begin
        fail($sformatf("%s: frame %0d line %0d took %0d link cycles", label, frame, y,
                       line_last[frame][y] - line_first[frame][y] + 1));
      end
    end
  endtask

  // A reset request of the register file lasts 16 core cycles, and the
  // receiver sends FRAME_START in the first link cycle after the link side
  // leaves reset.
  typedef enum {LINK_RESET, CORE_RESET, PAD_RESET} reset_kind_t;

  task automatic reset_in_burst(input reset_kind_t kind, input int at_word);
    @(posedge link_clk iff (link_valid && !link_ctrl && delay_line[LATENCY-1].word == at_word));
    @(posedge core_clk);
    marker_frames.delete();
    if (kind == PAD_RESET) begin
      // The shortest pad reset, while the receiver holds credits
      #2;
      rst_n = 1'b0;
      #3;
      rst_n = 1'b1;
    end else begin
      if (kind == LINK_RESET) link_reset_req <= 1'b1;
      else                    core_reset_req <= 1'b1;
      wait_core(16);
      link_reset_req <= 1'b0;
      core_reset_req <= 1'b0;
    end
    @(posedge link_rst_n);
    build_frame();
    direct_start = 1'b1;
  endtask

  initial begin
    errors            = 0;
    core_cycle        = 0;
    link_cycle        = 0;
    credits           = 0;
    frames_built      = 0;
    latency_max       = 0;
    latency_min       = 1000;
    current_frame     = -1;
    skip_frame        = -1;
    direct_start      = 1'b0;
    shown_frame       = -1;
    corrupt_crc_frame = -1;
    cut_line_frame    = -1;
    pause_frame       = -1;
    rclk_stops        = 0;
    late_accepts      = 0;
    sending           = 1'b0;
    stopped           = 1'b0;
    link_valid        = 1'b0;
    link_ctrl         = 1'b0;
    link_data         = '0;
    link_reset_req    = 1'b0;
    core_reset_req    = 1'b0;
    rst_n             = 1'b0;
    vactive_reg       = 8'(VACTIVE);
    for (int i = 0; i < LATENCY; i++) delay_valid[i] = 1'b0;
    #100;
    rst_n = 1'b1;
    @(posedge link_rst_n);

    // Three frames back to back, the first sent at once without credit
    for (int f = 0; f < 3; f++) build_frame();
    sending = 1'b1;
    for (int f = 0; f < 3; f++) begin
      @(posedge core_clk iff frame_accept);
      if (f == 0 && credits_received != 0) fail("credits returned before the first acceptance");
      shown_frame = current_frame;
    end
    wait_frames(2);
    for (int f = 0; f < 3; f++) check_bursts(f, "back to back");
    if (completes != 3 || !store_valid) fail($sformatf("%0d frames completed", completes));
    $display("normal frames: %0d pixels written, %0d shown, latency %0d to %0d cycles, %0d credits peak",
             pixels_checked, shown_link_pixels, latency_min, latency_max, credit_peak);

    // Self-refresh from the store while the link is idle
    wait_frames(1);
    if (shown_store_pixels < FRAME_PIXELS) fail("store frame not shown");

    // A CRC error, then a control word inside a line, which drops the odd
    // word, refunds its credit and leaves the frame short until it aborts
    corrupt_crc_frame = frames_built;
    build_frame();
    cut_line_frame = frames_built;
    skip_frame     = cut_line_frame;
    for (int f = 0; f < 3; f++) build_frame();
    for (int f = 0; f < 4; f++) begin
      @(posedge core_clk iff frame_accept);
      shown_frame = (current_frame == cut_line_frame) ? -1 : current_frame;
    end
    wait_frames(2);
    if (crc_errors != 1) fail($sformatf("%0d CRC errors", crc_errors));
    if (framing_errors != 2) fail($sformatf("%0d framing errors", framing_errors));
    if (aborts != 1) fail($sformatf("%0d aborts", aborts));
    if (words_refunded == 0) fail("no credit refunded");
    check_bursts(cut_line_frame + 2, "after abort");
    $display("errors: %0d CRC, %0d framing, %0d aborts, %0d refunds, frames accepted %0d", crc_errors,
             framing_errors, aborts, words_refunded, accepts);

    // Link reset in mid-burst
    shown_frame = -1;
    build_frame();
    @(posedge core_clk iff frame_accept);
    skip_frame = current_frame;
    reset_in_burst(LINK_RESET, 300);
    @(posedge core_clk iff frame_accept);
    shown_frame = current_frame;
    if (current_frame != frames_built - 1) fail("frame after link reset not accepted");
    wait_frames(2);
    check_bursts(frames_built - 1, "after link reset");
    if (aborts != 2) fail($sformatf("link reset: %0d aborts", aborts));

    // Core reset in mid-burst
    shown_frame = -1;
    build_frame();
    @(posedge core_clk iff frame_accept);
    skip_frame = current_frame;
    reset_in_burst(CORE_RESET, 450);
    @(posedge core_clk iff frame_accept);
    shown_frame = current_frame;
    if (current_frame != frames_built - 1) fail("frame after core reset not accepted");
    wait_frames(2);
    check_bursts(frames_built - 1, "after core reset");

    // Pad reset in mid-burst
    shown_frame = -1;
    build_frame();
    @(posedge core_clk iff frame_accept);
    skip_frame = current_frame;
    reset_in_burst(PAD_RESET, 77);
    @(posedge core_clk iff frame_accept);
    shown_frame = current_frame;
    if (current_frame != frames_built - 1) fail("frame after pad reset not accepted");
    wait_frames(2);
    check_bursts(frames_built - 1, "after pad reset");

    // A receiver that pauses inside a frame causes an underrun; the rest of
    // the frame is then granted without pacing and discarded
    pause_frame = frames_built;
    build_frame();
    build_frame();
    @(posedge core_clk iff frame_accept);
    skip_frame  = current_frame;
    shown_frame = current_frame;
    aborts      = 0;
    @(posedge core_clk iff frame_accept);
    shown_frame = current_frame;
    if (aborts != 1) fail($sformatf("pause: %0d aborts", aborts));
    if (words_sent[pause_frame] != VACTIVE * WORDS) fail("paused frame not drained");
    if (current_frame != pause_frame + 1) fail("frame after the paused one not accepted");
    wait_frames(2);
    check_bursts(pause_frame + 1, "after underrun");

    // A store frame taller than the stored frame shows its extra lines black
    vactive_reg = 8'(VACTIVE + 2);
    shown_store_pixels = 0;
    wait_frames(3);
    if (shown_blank_pixels == 0 || shown_blank_pixels * VACTIVE != 2 * shown_store_pixels) begin
      fail($sformatf("tall store frame: %0d stored and %0d black pixels", shown_store_pixels, shown_blank_pixels));
    end

    $display("link: %0d pixels, %0d previous pixels, %0d Gray steps checked, FIFO peak %0d, credit peak %0d of %0d",
             pixels_checked, prev_checked, gray_checks, occupancy_peak, credit_peak, RESERVE);
    if (rclk_stops != 4) fail($sformatf("link_rclk stopped %0d times", rclk_stops));
    if (late_accepts != 3) fail($sformatf("%0d frames accepted at once after a core or pad reset", late_accepts));
    $display("FIGURE pixel_path_cycles %0d", latency_max);
    if (latency_max > 10) fail("pixel path longer than 10 cycles");
    if (errors == 0 && pixels_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
