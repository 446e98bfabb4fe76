// ----------------------------------------------------------------------------
// frame_control.sv   Frame acceptance, grants, aborts and self-refresh scan
// ----------------------------------------------------------------------------

module frame_control
  import tcon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_clear,
  input  logic         bist_active,
  input  logic         od_enable,
  input  logic         od_swap,
  input  logic [7:0]   frame_vactive,

  input  logic         head_valid,
  input  logic         head_marker,
  output logic         pop,
  output logic         grant,
  input  logic         grant_room,
  input  logic [6:0]   grant_outstanding,

  output logic         load,
  input  logic         path_ready,
  output logic         path_clear,
  output logic         frame_start,
  input  logic         prefetch_request,
  input  logic [2:0]   prefetch_bank,
  input  logic [10:0]  prefetch_addr,

  input  logic         vblank_start,
  input  logic         vblank_line,
  input  logic         line_read_done,
  input  logic         line_written,
  input  logic         underrun,
  output logic         link_frame,
  output logic         display_black,

  input  logic         hist_busy,
  output logic         frame_accept,
  output logic         frame_done,
  input  logic         group_written,

  output logic         rd_en,
  output logic [2:0]   rd_bank,
  output logic [10:0]  rd_addr,
  input  logic         rd_valid,
  output logic         prev_word_valid,
  output logic         scan_word_valid,
  input  logic         scan_dec_valid,
  input  logic [191:0] scan_dec_pixels,
  output logic         scan_wr_valid,
  output logic [9:0]   scan_wr_addr,
  output logic [23:0]  scan_wr_data,

  output logic         store_valid,
  output logic         od_set,
  output logic [7:0]   od_lines,
  output logic         abort_pulse
);

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_LINK,
    RX_DRAIN
  } rx_state_t;

  typedef enum logic [1:0] {
    HIST_READY,
    HIST_WAIT_BUSY,
    HIST_WAIT_CLEAR
  } hist_state_t;

  // --------------------------------------------------------------------------
  // Frame sizes
  // --------------------------------------------------------------------------

  logic [16:0] frame_entries;
  logic [13:0] frame_groups;

  // VACTIVE x 300 entries and VACTIVE x 50 groups, by shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_entries <= '0;
      frame_groups  <= '0;
    end else begin
      frame_entries <= (17'(frame_vactive) << 8) + (17'(frame_vactive) << 5)
                     + (17'(frame_vactive) << 3) + (17'(frame_vactive) << 2);
      frame_groups  <= (14'(frame_vactive) << 5) + (14'(frame_vactive) << 4) + (14'(frame_vactive) << 1);
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance, pops and grants
  // --------------------------------------------------------------------------

  rx_state_t   rx_state;
  hist_state_t hist_state;
  logic [16:0] entries_popped;
  logic [16:0] entries_granted;
  logic [16:0] entries_open;
  logic [17:0] grants_open;
  logic [7:0]  lines_allowed;
  logic [7:0]  lines_shown;
  logic        head_data;
  logic        head_frame_start;
  logic        accept;
  logic        room;
  logic        received;
  logic        in_progress;
  logic        aborted;
  logic        completed;
  logic        abort;
  logic        abort_marker;
  logic        scan_active;
  logic        lines_open;
  logic [8:0]  line_limit;
  logic        line_step;

  assign head_data        = head_valid & ~head_marker;
  assign head_frame_start = head_valid & head_marker;
  assign received         = (entries_popped == frame_entries);
  assign room             = (entries_open != '0);

  // After a reset the panel starts on the first blanking line, before any
  // receiver can have sent FRAME_START. That line stays open to acceptance,
  // so that a frame sent straight after reset is shown at once; the black
  // store frame it replaces has written nothing.
  logic reset_frame;
  logic vblank_line_last;
  logic late_window;

  assign late_window = reset_frame & vblank_line & ~link_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_frame      <= 1'b1;
      vblank_line_last <= 1'b0;
    end else begin
      vblank_line_last <= vblank_line;
      if (vblank_line_last && !vblank_line) begin
        reset_frame <= 1'b0;
      end
    end
  end

  assign accept = (vblank_start | late_window) & head_frame_start & (rx_state != RX_LINK)
                & ~bist_active & ~hist_busy & ~fifo_clear;

  always_comb begin
    load = 1'b0;
    pop  = 1'b0;
    if (!fifo_clear) begin
      case (rx_state)
        RX_LINK:  load = head_data & room & path_ready;
        RX_DRAIN: pop  = head_data;
        default:  pop  = head_data | accept;
      endcase
      pop = pop | load;
    end
  end

  // Outside a link frame credits are only returned for the rest of an
  // aborted frame, so a receiver never spends credits on a frame that has
  // not been accepted and then stalls inside its first line.
  always_comb begin
    grant = 1'b0;
    if (!fifo_clear && grant_room) begin
      case (rx_state)
        RX_LINK:  grant = ~grants_open[17] & (grants_open != '0);
        RX_DRAIN: grant = (entries_granted < frame_entries) & ~head_frame_start;
        default:  grant = 1'b0;
      endcase
    end
  end

  // Aborts: underrun, FRAME_START inside the frame, BIST start, FIFO reset.
  // A BIST start aborts a link frame until its display ends.
  assign in_progress  = link_frame & ~aborted;
  assign abort_marker = (rx_state == RX_LINK) & head_frame_start & ~received & ~fifo_clear;
  assign abort        = in_progress & (underrun | abort_marker | bist_active | (fifo_clear & (rx_state == RX_LINK)));

  assign frame_start = accept;
  assign path_clear  = accept | abort | fifo_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state        <= RX_IDLE;
      entries_popped  <= '0;
      entries_granted <= '0;
    end else begin
      if (accept) begin
        entries_popped  <= '0;
        entries_granted <= grant_outstanding[6] ? 17'd0 : 17'(grant_outstanding);
      end else begin
        if (pop && head_data && rx_state != RX_IDLE) begin
          entries_popped <= entries_popped + 17'd1;
        end
        if (grant) begin
          entries_granted <= entries_granted + 17'd1;
        end
      end

      if (fifo_clear) begin
        rx_state <= RX_IDLE;
      end else if (accept) begin
        rx_state <= RX_LINK;
      end else begin
        case (rx_state)
          RX_LINK: begin
            if (abort_marker) begin
              rx_state <= RX_IDLE;
            end else if (abort) begin
              rx_state <= RX_DRAIN;
            end else if (received) begin
              rx_state <= RX_IDLE;
            end
          end
          RX_DRAIN: begin
            if (head_frame_start || received) begin
              rx_state <= RX_IDLE;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line pacing
  // --------------------------------------------------------------------------

  // Line L is opened once the panel has shown line L-2, and a link frame's
  // first lines wait for the histogram clear.
  assign line_limit = 9'(lines_shown) + 9'd2;
  assign lines_open = link_frame ? (hist_state == HIST_READY) : scan_active;
  assign line_step  = lines_open & (lines_allowed < frame_vactive) & (9'(lines_allowed) < line_limit);

  // Entries still open to pops and to grants in the lines allowed so far,
  // kept as counters so that the late pop and grant only select a sum
  logic [16:0] open_line;
  logic [16:0] open_line_pop;
  logic [16:0] grants_at_accept;

  assign open_line        = 17'(ENTRIES_PER_LINE);
  assign open_line_pop    = 17'(ENTRIES_PER_LINE - 1);
  assign grants_at_accept = grant_outstanding[6] ? 17'd0 : 17'(grant_outstanding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_shown     <= '0;
      lines_allowed   <= '0;
      entries_open    <= '0;
      grants_open     <= '0;
      hist_state      <= HIST_READY;
    end else begin
      if (accept) begin
        grants_open <= 18'd0 - 18'(grants_at_accept);
      end else if (vblank_start) begin
        grants_open <= '0;
      end else begin
        case ({line_step, grant})
          2'b10:   grants_open <= grants_open + 18'(open_line);
          2'b11:   grants_open <= grants_open + 18'(open_line_pop);
          2'b01:   grants_open <= grants_open - 18'd1;
          default: ;
        endcase
      end

      if (vblank_start) begin
        lines_shown     <= '0;
        lines_allowed   <= '0;
        entries_open    <= '0;
      end else begin
        if (line_read_done) begin
          lines_shown <= lines_shown + 8'd1;
        end
        if (line_step) begin
          lines_allowed   <= lines_allowed + 8'd1;
        end
        case ({line_step, load})
          2'b10:   entries_open <= entries_open + open_line;
          2'b11:   entries_open <= entries_open + open_line_pop;
          2'b01:   entries_open <= entries_open - 17'd1;
          default: ;
        endcase
      end

      case (hist_state)
        HIST_WAIT_BUSY:  if (hist_busy) hist_state <= HIST_WAIT_CLEAR;
        HIST_WAIT_CLEAR: if (!hist_busy) hist_state <= HIST_READY;
        default:         if (accept) hist_state <= HIST_WAIT_BUSY;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  logic [7:0]  lines_written;
  logic [13:0] groups_written;
  logic        swap_pending;
  logic [7:0]  store_lines;
  logic        complete_now;

  assign complete_now = in_progress & ~completed & ~abort & (lines_written == frame_vactive)
                      & (groups_written == frame_groups);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_frame     <= 1'b0;
      aborted        <= 1'b0;
      completed      <= 1'b0;
      scan_active    <= 1'b0;
      store_valid    <= 1'b0;
      od_set         <= 1'b0;
      od_lines       <= '0;
      store_lines    <= '0;
      swap_pending   <= 1'b0;
      lines_written  <= '0;
      groups_written <= '0;
      frame_accept   <= 1'b0;
      frame_done     <= 1'b0;
      abort_pulse    <= 1'b0;
    end else begin
      frame_accept <= accept;
      frame_done   <= complete_now;
      abort_pulse  <= abort;

      if (vblank_start) begin
        link_frame     <= accept;
        aborted        <= 1'b0;
        completed      <= 1'b0;
        scan_active    <= ~accept & store_valid & ~bist_active;
        lines_written  <= '0;
        groups_written <= '0;
      end else if (accept) begin
        link_frame  <= 1'b1;
        scan_active <= 1'b0;
      end else begin
        scan_active    <= scan_active & store_valid & ~bist_active;
        lines_written  <= lines_written + 8'(line_written & link_frame);
        groups_written <= groups_written + 14'(group_written & link_frame);
        if (abort) begin
          aborted <= 1'b1;
        end
        if (complete_now) begin
          completed <= 1'b1;
        end
      end

      if (bist_active || abort) begin
        store_valid <= 1'b0;
      end else if (complete_now) begin
        store_valid <= 1'b1;
        store_lines <= frame_vactive;
      end

      // Overdrive only where the previous frame has a stored line
      if (accept) begin
        od_lines <= (od_enable && store_valid) ? store_lines : 8'd0;
      end

      if (accept && swap_pending) begin
        od_set <= ~od_set;
      end
      swap_pending <= (swap_pending & ~accept) | od_swap;
    end
  end

  assign display_black = link_frame ? aborted : ~scan_active;

  // --------------------------------------------------------------------------
  // Self-refresh scan
  // --------------------------------------------------------------------------

  logic [7:0]   scan_line;
  logic [5:0]   scan_group;
  logic [2:0]   scan_bank;
  logic [10:0]  scan_addr;
  logic [2:0]   scan_pace;
  logic         scan_issue;
  logic [191:0] scan_pixels;
  logic [3:0]   scan_left;
  logic [8:0]   scan_x;
  logic         scan_half;

  // One group read every 8 cycles keeps the decoded group register free.
  // Lines beyond the stored frame are not read but written black, through
  // a delay equal to the read and decode latency.
  localparam int SCAN_LATENCY = RD_LATENCY + DEC_LATENCY;

  logic                    scan_zero;
  logic [SCAN_LATENCY-1:0] zero_pipe;
  logic                    scan_load;

  assign scan_issue = scan_active & (scan_pace == '0) & (scan_line < lines_allowed)
                    & ~vblank_start;
  assign scan_zero  = (scan_line >= store_lines);
  assign scan_load  = scan_dec_valid | zero_pipe[SCAN_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pipe <= '0;
    end else begin
      zero_pipe <= {zero_pipe[SCAN_LATENCY-2:0], scan_issue & scan_zero};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_line  <= '0;
      scan_group <= '0;
      scan_bank  <= '0;
      scan_addr  <= '0;
      scan_pace  <= '0;
    end else if (vblank_start) begin
      scan_line  <= '0;
      scan_group <= '0;
      scan_bank  <= '0;
      scan_addr  <= '0;
      scan_pace  <= '0;
    end else begin
      if (scan_pace != '0) begin
        scan_pace <= scan_pace - 3'd1;
      end
      if (scan_issue) begin
        scan_pace <= 3'd7;
        if (scan_group == 6'(GROUPS_PER_LINE - 1)) begin
          scan_group <= '0;
          scan_line  <= scan_line + 8'd1;
        end else begin
          scan_group <= scan_group + 6'd1;
        end
        if (scan_bank == 3'(BANKS - 1)) begin
          scan_bank <= '0;
          scan_addr <= scan_addr + 11'd1;
        end else begin
          scan_bank <= scan_bank + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pixels   <= '0;
      scan_left     <= '0;
      scan_x        <= '0;
      scan_half     <= 1'b0;
      scan_wr_valid <= 1'b0;
      scan_wr_addr  <= '0;
      scan_wr_data  <= '0;
    end else begin
      scan_wr_valid <= (scan_left != '0) & ~vblank_start;
      if (scan_left != '0) begin
        scan_wr_addr <= {scan_half, scan_x};
        scan_wr_data <= scan_pixels[23:0];
      end

      if (vblank_start) begin
        scan_left <= '0;
        scan_x    <= '0;
        scan_half <= 1'b0;
      end else begin
        if (scan_left != '0) begin
          scan_pixels <= scan_pixels >> 24;
          scan_left   <= scan_left - 4'd1;
          if (scan_x == 9'(H_ACTIVE - 1)) begin
            scan_x    <= '0;
            scan_half <= ~scan_half;
          end else begin
            scan_x <= scan_x + 9'd1;
          end
        end
        if (scan_load) begin
          scan_pixels <= scan_dec_valid ? scan_dec_pixels : 192'd0;
          scan_left   <= 4'd8;
        end
      end
      assert (!(scan_load && scan_left > 4'd1));
    end
  end

  // --------------------------------------------------------------------------
  // Frame store read port
  // --------------------------------------------------------------------------

  logic [RD_LATENCY:0] read_is_scan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= 1'b0;
      rd_bank      <= '0;
      rd_addr      <= '0;
      read_is_scan <= '0;
    end else begin
      rd_en        <= (prefetch_request | (scan_issue & ~scan_zero)) & ~bist_active;
      rd_bank      <= prefetch_request ? prefetch_bank : scan_bank;
      rd_addr      <= prefetch_request ? prefetch_addr : scan_addr;
      read_is_scan <= {read_is_scan[RD_LATENCY-1:0], scan_issue & ~scan_zero & ~prefetch_request};
      assert (!(prefetch_request && scan_issue));
    end
  end

  assign prev_word_valid = rd_valid & ~read_is_scan[RD_LATENCY];
  assign scan_word_valid = rd_valid & read_is_scan[RD_LATENCY];

endmodule
