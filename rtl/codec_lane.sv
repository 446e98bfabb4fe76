// ----------------------------------------------------------------------------
// codec_lane.sv   One encoder candidate over three channels
// ----------------------------------------------------------------------------

module codec_lane
  import tcon_pkg::*;
#(
  parameter int STEPS = 2
) (
  input  logic                   clk,

  // Step stage
  input  logic [2:0]             step_quantizer,
  input  logic                   step_first,
  input  logic [23:0]            start_rec,
  input  logic [STEPS-1:0][23:0] step_pixels,

  // Error stage
  input  logic [2:0]             error_quantizer,
  input  logic                   error_first,
  input  logic                   error_last,
  input  logic [1:0]             base_error,
  input  logic [STEPS-1:0][23:0] error_pixels,

  // Candidate result
  output logic [7:0]             error,
  output logic                   over_bound,
  output logic [41:0]            codes
);

  localparam int SAMPLES = 3 * STEPS;
  localparam int ITEMS   = SAMPLES + 1;
  localparam int LEVELS  = $clog2(ITEMS);
  localparam int LEAVES  = 1 << LEVELS;

  logic [7:0] step;
  logic [7:0] twice;
  logic [7:0] triple;
  logic [6:0] bound;

  logic [STEPS-1:0][2:0][7:0] chain_rec;
  logic [STEPS-1:0][2:0][1:0] chain_code;
  logic [STEPS-1:0][2:0][7:0] pipe_rec;
  logic [STEPS-1:0][2:0][1:0] pipe_code;
  logic [6*STEPS-1:0]         pipe_code_flat;
  logic [47:0]                code_shift;

  logic [STEPS-1:0][2:0][7:0] sample_error;
  logic [STEPS-1:0][2:0]      sample_over;
  logic [7:0]                 max_tree [2*LEAVES-1];
  logic [7:0]                 error_reg;
  logic                       over_reg;

  // Step sizes of this pass
  assign step = {1'b0, codec_step(step_quantizer)};

  always_comb begin
    case (step_quantizer)
      3'd0:    triple = 8'd3;
      3'd1:    triple = 8'd6;
      3'd2:    triple = 8'd12;
      3'd3:    triple = 8'd18;
      3'd4:    triple = 8'd30;
      3'd5:    triple = 8'd48;
      3'd6:    triple = 8'd96;
      default: triple = 8'd192;
    endcase
  end

  assign twice = {step[6:0], 1'b0};
  assign bound = codec_bound(error_quantizer);

  // ==========================================================================
  // Step stage
  // ==========================================================================

  for (genvar j = 0; j < STEPS; j++) begin : g_unit
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic [7:0] rec_in;

      if (j == 0) begin : g_head
        assign rec_in = step_first ? start_rec[23-8*c -: 8] : pipe_rec[STEPS-1][c];
      end else begin : g_chain
        assign rec_in = chain_rec[j-1][c];
      end

      codec_step u_step (
        .rec      (rec_in),
        .pixel    (step_pixels[j][23-8*c -: 8]),
        .step     (step),
        .twice    (twice),
        .triple   (triple),
        .code     (chain_code[j][c]),
        .rec_next (chain_rec[j][c])
      );
    end
  end

  // The last unit's register is also the running state
  always_ff @(posedge clk) begin
    pipe_rec  <= chain_rec;
    pipe_code <= chain_code;
  end

  // ==========================================================================
  // Error stage
  // ==========================================================================

  // Sample errors
  // In the last cycle of a pass the last unit has no pixel (slot 8), so its
  // samples are masked out.
  for (genvar j = 0; j < STEPS; j++) begin : g_sample
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic [7:0] pixel_value;
      logic [8:0] forward;
      logic [8:0] backward;
      logic [7:0] distance;
      logic       masked;

      if (j == STEPS - 1) begin : g_last
        assign masked = error_last;
      end else begin : g_inner
        assign masked = 1'b0;
      end

      assign pixel_value = error_pixels[j][23-8*c -: 8];
      assign forward     = {1'b0, pixel_value} - {1'b0, pipe_rec[j][c]};
      assign backward    = {1'b0, pipe_rec[j][c]} - {1'b0, pixel_value};
      assign distance    = forward[8] ? backward[7:0] : forward[7:0];

      assign sample_error[j][c] = masked ? 8'd0 : distance;
      assign sample_over[j][c]  = ~masked & (distance > {1'b0, bound});
    end
  end

  // Running maximum as a balanced tree
  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    if (n < SAMPLES) begin : g_sample
      assign max_tree[LEAVES-1+n] = sample_error[n/3][n%3];
    end else if (n == SAMPLES) begin : g_running
      assign max_tree[LEAVES-1+n] = error_first ? {6'd0, base_error} : error_reg;
    end else begin : g_empty
      assign max_tree[LEAVES-1+n] = 8'd0;
    end
  end

  for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
    assign max_tree[n] = (max_tree[2*n+1] < max_tree[2*n+2]) ? max_tree[2*n+2] : max_tree[2*n+1];
  end

  // Codes in word order, pixel 1 red first
  for (genvar j = 0; j < STEPS; j++) begin : g_order
    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign pipe_code_flat[6*STEPS-1-6*j-2*c -: 2] = pipe_code[j][c];
    end
  end

  always_ff @(posedge clk) begin
    error_reg  <= max_tree[0];
    over_reg   <= (over_reg & ~error_first) | (|sample_over);
    code_shift <= {code_shift[47-6*STEPS:0], pipe_code_flat};
  end

  // Result, held in the cycle after the pass's last error step
  assign error      = error_reg;
  assign over_bound = over_reg;
  assign codes      = code_shift[47:6];

endmodule
