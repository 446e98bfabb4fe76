// ----------------------------------------------------------------------------
// tcon_link_model.sv   Link receiver die with credit counting
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcon_link_model (
  input  logic        link_clk,
  input  logic        link_rclk,
  input  logic        link_credit,
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic        link_ctrl
);
  import tcon_ref_pkg::*;

  // ==========================================================================
  // Frames
  // ==========================================================================

  typedef enum int {IDLE, START, DATA, CRC} state_t;

  link_frame_t frame_queue [$];
  link_frame_t current;
  link_frame_t started [$];
  link_frame_t finished [$];
  state_t state = IDLE;
  int     next_id = 0;

  // Position in the frame
  int          line = 0;
  int          word = 0;
  logic [15:0] crc;
  logic [23:0] first_pixel;
  logic [23:0] second_pixel;
  longint      burst_first;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Cycles from a credit's rclk edge to the data word's capture edge, 1 to 16
  int latency = 8;

  int     credits = 0;
  int     arrivals = 0;
  int     in_flight = 0;
  int     pipeline [16] = '{default: 0};
  int     idle_periods = 0;
  bit     rclk_seen = 0;
  bit     stopped = 1;
  bit     restart_ready = 0;
  logic   credit_before = 0;
  longint cycle = 0;

  // Counters read by the bench
  int     clears = 0;
  int     aborts = 0;
  int     stalls_total = 0;
  int     words_sent = 0;
  int     credit_overflows = 0;
  bit     verbose = 0;
  int     max_credits = 0;
  bit     holding = 0;
  event   rclk_stopped;

  always @(posedge link_rclk) begin
    rclk_seen = 1;
    if (credit_before)
      arrivals++;
  end

  // ==========================================================================
  // Bench interface
  // ==========================================================================

  function automatic int send_frame(int kind, logic [31:0] seed, bit invert, int lines, int crc_error_line = -1,
                                    bit after_stop = 0, int lead_control = -1, int hold_line = -1);
    link_frame_t frame;
    frame.id             = next_id;
    frame.kind           = kind;
    frame.seed           = seed;
    frame.flip           = invert ? 24'hFFFFFF : 24'h0;
    frame.lines          = lines;
    frame.crc_error_line = crc_error_line;
    frame.after_stop     = after_stop;
    frame.lead_control   = lead_control;
    frame.hold_line      = hold_line;
    frame.aborted        = 0;
    frame.link_cycles    = 0;
    frame.stalls         = 0;
    next_id++;
    frame_queue.push_back(frame);
    return frame.id;
  endfunction

  // The receiver waits before the first data word of its hold line until the bench lets it go on
  function automatic void release_hold();
    current.hold_line = -1;
    holding           = 0;
  endfunction

  function automatic bit busy();
    return state != IDLE || frame_queue.size() != 0;
  endfunction

  function automatic logic [23:0] frame_pixel(link_frame_t frame, int x, int y);
    return image_pixel(frame.kind, frame.seed, x, y) ^ frame.flip;
  endfunction

  // ==========================================================================
  // Sender
  // ==========================================================================

  initial begin
    verbose    = $test$plusargs("verbose");
    link_data  = '0;
    link_valid = 1'b0;
    link_ctrl  = 1'b0;
  end

  always @(negedge link_clk) begin
    logic [15:0] data;
    logic        valid;
    logic        ctrl;
    int          ready;

    // The credit register changes on the rising edge, so its value before that edge is taken here
    credit_before = link_credit;
    cycle++;
    valid = 1'b0;
    ctrl  = 1'b0;
    data  = '0;

    // Credits become usable after the receiver latency
    if (latency <= 1)
      ready = arrivals;
    else begin
      ready = pipeline[cycle % (latency - 1)];
      pipeline[cycle % (latency - 1)] = arrivals;
    end
    in_flight += arrivals - ready;
    arrivals = 0;
    credits += ready;
    if (credits > max_credits)
      max_credits = credits;
    if (credits + in_flight > 2 * 31) begin
      credit_overflows++;
      $display("ERROR link: %0d credits held, more than the FIFO's 62 words", credits + in_flight);
    end

    // Stopped link_rclk clears the count and abandons the frame
    if (rclk_seen)
      idle_periods = 0;
    else
      idle_periods++;
    if (idle_periods >= 4 && !stopped) begin
      stopped       = 1;
      restart_ready = 1;
      clears++;
      if (verbose)
        $display("NOTE %0t link: link_rclk stopped, credits cleared", $time);
      credits   = 0;
      in_flight = 0;
      holding   = 0;
      foreach (pipeline[i])
        pipeline[i] = 0;
      if (state != IDLE) begin
        current.aborted = 1;
        aborts++;
        foreach (started[i])
          if (started[i].id == current.id)
            started[i].aborted = 1;
        finished.push_back(current);
        state = IDLE;
      end
      -> rclk_stopped;
    end
    if (rclk_seen)
      stopped = 0;

    case (state)
      IDLE: begin
        if (rclk_seen && frame_queue.size() != 0 && (!frame_queue[0].after_stop || restart_ready)
            && frame_queue[0].lead_control >= 0) begin
          valid = 1'b1;
          ctrl  = 1'b1;
          data  = 16'(frame_queue[0].lead_control);
          frame_queue[0].lead_control = -1;
        end else if (rclk_seen && frame_queue.size() != 0 && (!frame_queue[0].after_stop || restart_ready)) begin
          current = frame_queue.pop_front();
          restart_ready = 0;
          valid = 1'b1;
          ctrl  = 1'b1;
          data  = FRAME_START;
          line  = 0;
          word  = 0;
          crc   = 16'hFFFF;
          state = DATA;
          if (verbose)
            $display("NOTE %0t link: frame %0d FRAME_START", $time, current.id);
        end
      end

      DATA: begin
        if (word == 0 && line == current.hold_line) begin
          if (!holding && verbose)
            $display("NOTE %0t link: frame %0d held before line %0d with %0d credits", $time, current.id, line,
                     credits);
          holding = 1;
        end else if (credits > 0) begin
          int x;
          credits--;
          x = 2 * (word / 3);
          if (word % 3 == 0) begin
            first_pixel  = frame_pixel(current, x, line);
            second_pixel = frame_pixel(current, x + 1, line);
          end
          data  = pair_word(first_pixel, second_pixel, word % 3);
          valid = 1'b1;
          crc   = crc16_word(crc, data);
          words_sent++;
          if (word == 0) begin
            burst_first = cycle;
            if (line == 0) begin
              started.push_back(current);
              if (verbose)
                $display("NOTE %0t link: frame %0d first data word", $time, current.id);
            end
          end
          word++;
          if (word == WORDS_PER_LINE) begin
            current.link_cycles += cycle - burst_first + 1;
            state = CRC;
          end
        end else if (word > 0) begin
          current.stalls++;
          stalls_total++;
        end
      end

      CRC: begin
        valid = 1'b1;
        ctrl  = 1'b1;
        data  = (line == current.crc_error_line) ? crc ^ 16'h0100 : crc;
        line++;
        word = 0;
        crc  = 16'hFFFF;
        if (line == current.lines) begin
          finished.push_back(current);
          state = IDLE;
        end else
          state = DATA;
      end

      default: state = IDLE;
    endcase

    rclk_seen  = 0;
    link_data  <= data;
    link_valid <= valid;
    link_ctrl  <= ctrl;
  end

endmodule
