// ----------------------------------------------------------------------------
// pixel_unpack.sv   FIFO words to pixels, positions and previous-frame pixels
// ----------------------------------------------------------------------------

module pixel_unpack
  import tcon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  fifo_entry_t  head_entry,
  input  logic         load,
  output logic         path_ready,
  input  logic         path_clear,
  input  logic         frame_start,
  input  logic [7:0]   od_lines,

  output logic         prefetch_request,
  output logic [2:0]   prefetch_bank,
  output logic [10:0]  prefetch_addr,
  input  logic         dec_valid,
  input  logic [191:0] dec_pixels,
  input  logic [6:0]   dec_bound,

  output logic         pix_valid,
  output logic [23:0]  pix_data,
  output logic [23:0]  pix_prev,
  output logic [6:0]   pix_bound,
  output logic         pix_od_on,
  output logic [8:0]   pix_x,
  output logic [7:0]   pix_y,
  output logic [2:0]   pix_index,
  output logic [2:0]   pix_bank,
  output logic [10:0]  pix_addr,
  output logic [9:0]   pix_lb_addr
);

  // --------------------------------------------------------------------------
  // FIFO read register and unpacking
  // --------------------------------------------------------------------------

  // Three entries carry four pixels: phase 0 takes pixel 0 from the first
  // entry, phase 1 pixel 1 from the held byte and the second entry, phase 2
  // pixel 2 from the held word and the third entry, and phase 3 pixel 3
  // from the third entry, which phase 2 leaves in the read register.
  logic        entry_valid;
  logic [15:0] entry_word0;
  logic [15:0] entry_word1;
  logic [15:0] held;
  logic [1:0]  phase;
  logic        consume;
  logic [23:0] unpacked;

  assign consume    = entry_valid & (phase != 2'd2);
  assign path_ready = ~entry_valid | consume;

  always_comb begin
    case (phase)
      2'd0:    unpacked = {entry_word0, entry_word1[15:8]};
      2'd1:    unpacked = {held[7:0], entry_word0};
      2'd2:    unpacked = {held, entry_word0[15:8]};
      default: unpacked = {entry_word0[7:0], entry_word1};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_word0 <= '0;
      entry_word1 <= '0;
      held        <= '0;
      phase       <= '0;
    end else if (path_clear) begin
      entry_valid <= 1'b0;
      phase       <= '0;
    end else begin
      if (load) begin
        entry_valid <= 1'b1;
        entry_word0 <= head_entry.word0;
        entry_word1 <= head_entry.word1;
      end else if (consume) begin
        entry_valid <= 1'b0;
      end
      if (entry_valid) begin
        phase <= phase + 2'd1;
        if (phase == 2'd0) begin
          held[7:0] <= entry_word1[7:0];
        end else if (phase == 2'd1) begin
          held <= entry_word1;
        end
      end
      assert (!(load && !path_ready));
    end
  end

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  logic [8:0]  next_x;
  logic [7:0]  next_y;
  logic [2:0]  next_bank;
  logic [10:0] next_addr;
  logic        group_first;
  logic        group_last;

  assign group_first = (next_x[2:0] == 3'd0);
  assign group_last  = (next_x[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x    <= '0;
      next_y    <= '0;
      next_bank <= '0;
      next_addr <= '0;
    end else if (frame_start) begin
      next_x    <= '0;
      next_y    <= '0;
      next_bank <= '0;
      next_addr <= '0;
    end else if (entry_valid && !path_clear) begin
      if (next_x == 9'(H_ACTIVE - 1)) begin
        next_x <= '0;
        next_y <= next_y + 8'd1;
      end else begin
        next_x <= next_x + 9'd1;
      end
      if (group_last) begin
        if (next_bank == 3'(BANKS - 1)) begin
          next_bank <= '0;
          next_addr <= next_addr + 11'd1;
        end else begin
          next_bank <= next_bank + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Previous frame prefetch
  // --------------------------------------------------------------------------

  // The word of group g+1 is read when the first pixel of group g enters
  // the pixel register, and is decoded before group g+1 can follow at one
  // pixel per cycle.
  logic [2:0]   fetch_bank;
  logic [10:0]  fetch_addr;
  logic [191:0] prev_next;
  logic [6:0]   bound_next;
  logic [191:0] prev_group;
  logic [6:0]   bound_group;
  logic         group_enter;

  assign group_enter      = entry_valid & ~path_clear & group_first;
  assign prefetch_request = frame_start | group_enter;
  assign prefetch_bank    = frame_start ? 3'd0 : fetch_bank;
  assign prefetch_addr    = frame_start ? 11'd0 : fetch_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank <= '0;
      fetch_addr <= '0;
    end else if (frame_start) begin
      fetch_bank <= 3'd1;
      fetch_addr <= '0;
    end else if (group_enter) begin
      if (fetch_bank == 3'(BANKS - 1)) begin
        fetch_bank <= '0;
        fetch_addr <= fetch_addr + 11'd1;
      end else begin
        fetch_bank <= fetch_bank + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_next   <= '0;
      bound_next  <= '0;
      prev_group  <= '0;
      bound_group <= '0;
    end else begin
      if (dec_valid) begin
        prev_next  <= dec_pixels;
        bound_next <= dec_bound;
      end
      if (group_enter) begin
        prev_group  <= prev_next;
        bound_group <= bound_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixel register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid   <= 1'b0;
      pix_data    <= '0;
      pix_prev    <= '0;
      pix_bound   <= '0;
      pix_od_on   <= 1'b0;
      pix_x       <= '0;
      pix_y       <= '0;
      pix_index   <= '0;
      pix_bank    <= '0;
      pix_addr    <= '0;
      pix_lb_addr <= '0;
    end else begin
      pix_valid <= entry_valid & ~path_clear;
      if (entry_valid) begin
        pix_data    <= unpacked;
        pix_od_on   <= (next_y < od_lines);
        pix_x       <= next_x;
        pix_y       <= next_y;
        pix_index   <= next_x[2:0];
        pix_bank    <= next_bank;
        pix_addr    <= next_addr;
        pix_lb_addr <= {next_y[0], next_x};
        if (group_first) begin
          pix_prev  <= prev_next[23:0];
          pix_bound <= bound_next;
        end else begin
          pix_prev  <= prev_group[24*next_x[2:0] +: 24];
          pix_bound <= bound_group;
        end
      end
    end
  end

endmodule
