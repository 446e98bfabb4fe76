// ----------------------------------------------------------------------------
// frame_encoder.sv   Fixed-rate 3:1 group encoder
// ----------------------------------------------------------------------------

module frame_encoder
  import tcon_pkg::*;
#(
  parameter int CANDIDATES = tcon_pkg::CANDIDATES_PER_PASS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic [2:0]  pix_index,
  input  logic [2:0]  pix_bank,
  input  logic [10:0] pix_addr,

  output logic        enc_valid,
  output logic [63:0] enc_word,
  output logic [2:0]  enc_bank,
  output logic [10:0] enc_addr,
  output logic [6:0]  enc_error
);

  // A pass takes CANDIDATES cycles and covers all eight pixel slots, so
  // 8 / CANDIDATES DPCM steps run in each cycle and the passes of a group
  // always take 8 cycles.
  localparam int PASSES     = 8 / CANDIDATES;
  localparam int STEPS      = PASSES;
  localparam int TREE_NODES = 2 * CANDIDATES - 1;

  // ==========================================================================
  // Group buffers
  // ==========================================================================

  logic [6:0][23:0] fill_pixels;
  logic [2:0]       fill_bank;
  logic [10:0]      fill_addr;
  logic [7:0][23:0] work_pixels;
  logic [2:0]       work_bank;
  logic [10:0]      work_addr;
  logic             group_done;

  assign group_done = pix_valid & (pix_index == 3'd7);

  // Pixels 0 to 6 wait in the fill buffer, and pixel 7 moves the whole group
  // into the work buffer, so the next group can start filling at once.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 7; p++) begin
      if (pix_valid && pix_index == 3'(p)) begin
        fill_pixels[p] <= pix_data;
      end
    end
    if (pix_valid && pix_index == 3'd0) begin
      fill_bank <= pix_bank;
      fill_addr <= pix_addr;
    end
    if (group_done) begin
      work_pixels <= {pix_data, fill_pixels};
      work_bank   <= fill_bank;
      work_addr   <= fill_addr;
    end
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  logic       step_run;
  logic [2:0] step_phase;
  logic       error_run;
  logic [2:0] error_phase;
  logic       select_run;
  logic [2:0] select_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_run   <= 1'b0;
      step_phase <= 3'd0;
    end else if (group_done) begin
      step_run   <= 1'b1;
      step_phase <= 3'd0;
    end else if (step_run) begin
      step_run   <= step_phase != 3'd7;
      step_phase <= step_phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_run    <= 1'b0;
      error_phase  <= 3'd0;
      select_run   <= 1'b0;
      select_phase <= 3'd0;
    end else begin
      error_run    <= step_run;
      error_phase  <= step_phase;
      select_run   <= error_run;
      select_phase <= error_phase;
    end
  end

  // Cycle within the pass and pass number at each stage
  logic [2:0] step_cycle;
  logic [2:0] step_pass;
  logic [2:0] error_cycle;
  logic [2:0] error_pass;
  logic [2:0] select_cycle;
  logic [2:0] select_pass;

  assign step_cycle   = 3'(int'(step_phase) % CANDIDATES);
  assign step_pass    = 3'(int'(step_phase) / CANDIDATES);
  assign error_cycle  = 3'(int'(error_phase) % CANDIDATES);
  assign error_pass   = 3'(int'(error_phase) / CANDIDATES);
  assign select_cycle = 3'(int'(select_phase) % CANDIDATES);
  assign select_pass  = 3'(int'(select_phase) / CANDIDATES);

  // ==========================================================================
  // Step inputs
  // ==========================================================================

  logic [23:0]            start_rec;
  logic [1:0]             base_error;
  logic [STEPS-1:0][23:0] step_pixels;
  logic [STEPS-1:0][23:0] error_pixels;

  assign start_rec = {work_pixels[0][23:18], 2'b10, work_pixels[0][15:10], 2'b10, work_pixels[0][7:2], 2'b10};

  // Pixel 0 error is the same for every candidate: 2 for low bits 00, 1 for
  // 01 and 11, 0 for 10. It is read from the work buffer in the first error
  // cycle of each pass, which is never later than step phase 7, so the next
  // group cannot have replaced pixel 0 yet.
  always_comb begin
    if (work_pixels[0][17:16] == 2'b00 || work_pixels[0][9:8] == 2'b00 || work_pixels[0][1:0] == 2'b00) begin
      base_error = 2'd2;
    end else if (work_pixels[0][16] || work_pixels[0][8] || work_pixels[0][0]) begin
      base_error = 2'd1;
    end else begin
      base_error = 2'd0;
    end
  end

  // Slot of unit j is cycle * STEPS + j + 1; slot 8 has no pixel and reads pixel 0
  for (genvar j = 0; j < STEPS; j++) begin : g_slot
    logic [3:0] slot;

    assign slot           = 4'(step_cycle) * 4'(STEPS) + 4'(j + 1);
    assign step_pixels[j] = work_pixels[slot[2:0]];
  end

  always_ff @(posedge clk) begin
    error_pixels <= step_pixels;
  end

  // ==========================================================================
  // Candidate lanes
  // ==========================================================================

  logic [CANDIDATES-1:0][7:0]  lane_error;
  logic [CANDIDATES-1:0]       lane_over;
  logic [CANDIDATES-1:0][41:0] lane_codes;

  for (genvar l = 0; l < CANDIDATES; l++) begin : g_lane
    logic [2:0] step_quantizer;
    logic [2:0] error_quantizer;

    assign step_quantizer  = 3'(int'(step_pass) * CANDIDATES + l);
    assign error_quantizer = 3'(int'(error_pass) * CANDIDATES + l);

    codec_lane #(
      .STEPS (STEPS)
    ) u_lane (
      .clk             (clk),
      .step_quantizer  (step_quantizer),
      .step_first      (step_cycle == 3'd0),
      .start_rec       (start_rec),
      .step_pixels     (step_pixels),
      .error_quantizer (error_quantizer),
      .error_first     (error_cycle == 3'd0),
      .error_last      (error_cycle == 3'(CANDIDATES - 1)),
      .base_error      (base_error),
      .error_pixels    (error_pixels),
      .error           (lane_error[l]),
      .over_bound      (lane_over[l]),
      .codes           (lane_codes[l])
    );
  end

  // ==========================================================================
  // Candidate choice
  // ==========================================================================

  // Key: over-bound flag above the error, so any valid candidate is smaller.
  // Ties keep the left (lower) quantizer at every node.
  logic        select_now;
  logic        select_first;
  logic        select_last;
  logic [8:0]  tree_key   [TREE_NODES];
  logic [2:0]  tree_q     [TREE_NODES];
  logic [41:0] tree_codes [TREE_NODES];

  assign select_now   = select_run & (select_cycle == 3'(CANDIDATES - 1));
  assign select_first = select_pass == 3'd0;
  assign select_last  = select_pass == 3'(PASSES - 1);

  for (genvar l = 0; l < CANDIDATES; l++) begin : g_leaf
    logic [2:0] quantizer;

    assign quantizer = 3'(int'(select_pass) * CANDIDATES + l);

    assign tree_key[CANDIDATES-1+l]   = {lane_over[l] & (quantizer != 3'd7), lane_error[l]};
    assign tree_q[CANDIDATES-1+l]     = quantizer;
    assign tree_codes[CANDIDATES-1+l] = lane_codes[l];
  end

  for (genvar n = 0; n < CANDIDATES - 1; n++) begin : g_node
    logic take_right;

    assign take_right    = tree_key[2*n+2] < tree_key[2*n+1];
    assign tree_key[n]   = take_right ? tree_key[2*n+2] : tree_key[2*n+1];
    assign tree_q[n]     = take_right ? tree_q[2*n+2] : tree_q[2*n+1];
    assign tree_codes[n] = take_right ? tree_codes[2*n+2] : tree_codes[2*n+1];
  end

  // Best so far; earlier passes hold lower quantizers and win ties
  logic [8:0]  best_key;
  logic [2:0]  best_q;
  logic [41:0] best_codes;
  logic        take_pass;

  assign take_pass = select_first | (tree_key[0] < best_key);

  always_ff @(posedge clk) begin
    if (select_now && take_pass) begin
      best_key   <= tree_key[0];
      best_q     <= tree_q[0];
      best_codes <= tree_codes[0];
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic [17:0] result_base;
  logic [2:0]  result_bank;
  logic [10:0] result_addr;

  // Group tag and base leave the work buffer in its last step cycle
  always_ff @(posedge clk) begin
    if (step_run && step_phase == 3'd7) begin
      result_base <= {work_pixels[0][23:18], work_pixels[0][15:10], work_pixels[0][7:2]};
      result_bank <= work_bank;
      result_addr <= work_addr;
    end
  end

  // enc_valid comes 11 cycles after the cycle that carries pixel 7, at every
  // candidate count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
    end else begin
      enc_valid <= select_now & select_last;
    end
  end

  assign enc_word  = {best_q, result_base, best_codes, 1'b0};
  assign enc_bank  = result_bank;
  assign enc_addr  = result_addr;
  assign enc_error = best_key[6:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Groups must be at least 8 cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) group_done && step_run |-> step_phase == 3'd7)
    else $error("frame_encoder: group closed %0d cycles after the previous one", step_phase + 1);

  assert property (@(posedge clk) disable iff (!rst_n) enc_valid |-> !best_key[8])
    else $error("frame_encoder: chosen candidate is over its bound");

endmodule
