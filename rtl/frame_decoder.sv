// ----------------------------------------------------------------------------
// frame_decoder.sv   Group decoder of the 3:1 frame-store codec
// ----------------------------------------------------------------------------

module frame_decoder
  import tcon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [63:0]  word,

  output logic         dec_valid,
  output logic [191:0] dec_pixels,
  output logic [6:0]   dec_bound
);

  // Pixels 1 to 3 are rebuilt in the first cycle and 4 to 7 in the second,
  // which gives the fixed latency of DEC_LATENCY = 2.
  localparam int SPLIT = 3;

  function automatic logic [7:0] step_size(input logic [2:0] q);
    step_size = {1'b0, codec_step(q)};
  endfunction

  function automatic logic [7:0] triple_size(input logic [2:0] q);
    case (q)
      3'd0:    triple_size = 8'd3;
      3'd1:    triple_size = 8'd6;
      3'd2:    triple_size = 8'd12;
      3'd3:    triple_size = 8'd18;
      3'd4:    triple_size = 8'd30;
      3'd5:    triple_size = 8'd48;
      3'd6:    triple_size = 8'd96;
      default: triple_size = 8'd192;
    endcase
  endfunction

  // One DPCM step: codes 00, 01, 10, 11 add -3D, -D, +D, +3D, clamped to 0..255
  function automatic logic [7:0] rebuild(input logic [7:0] rec, input logic [1:0] code, input logic [7:0] step,
                                         input logic [7:0] triple);
    logic [7:0] size;
    logic [9:0] offset;
    logic [9:0] sum;

    size   = (code[1] == code[0]) ? triple : step;
    offset = code[1] ? {2'b00, size} : -{2'b00, size};
    sum    = {2'b00, rec} + offset;
    if (sum[9]) begin
      rebuild = 8'd0;
    end else if (sum[8]) begin
      rebuild = 8'd255;
    end else begin
      rebuild = sum[7:0];
    end
  endfunction

  function automatic logic [1:0] code_of(input logic [41:0] codes, input int p, input int c);
    code_of = codes[41-2*((p-1)*3+c) -: 2];
  endfunction

  // ==========================================================================
  // First cycle: pixels 1 to SPLIT
  // ==========================================================================

  logic [2:0]           word_q;
  logic [17:0]          word_base;
  logic [41:0]          word_codes;
  logic [7:0]           word_step;
  logic [7:0]           word_triple;
  logic [SPLIT:1][23:0] head_pixels;

  assign word_q      = word[63:61];
  assign word_base   = word[60:43];
  assign word_codes  = word[42:1];
  assign word_step   = step_size(word_q);
  assign word_triple = triple_size(word_q);

  always_comb begin
    logic [7:0] rec;

    for (int c = 0; c < 3; c++) begin
      rec = {word_base[17-6*c -: 6], 2'b10};
      for (int p = 1; p <= SPLIT; p++) begin
        rec = rebuild(rec, code_of(word_codes, p, c), word_step, word_triple);
        head_pixels[p][23-8*c -: 8] = rec;
      end
    end
  end

  logic                 middle_valid;
  logic [2:0]           middle_q;
  logic [17:0]          middle_base;
  logic [23:0]          middle_codes;
  logic [SPLIT:1][23:0] middle_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= word_valid;
    end
  end

  // Codes of pixels 4 to 7 only
  always_ff @(posedge clk) begin
    middle_q      <= word_q;
    middle_base   <= word_base;
    middle_codes  <= word_codes[23:0];
    middle_pixels <= head_pixels;
  end

  // ==========================================================================
  // Second cycle: pixels SPLIT+1 to 7
  // ==========================================================================

  logic [41:0]            tail_codes;
  logic [7:0]             middle_step;
  logic [7:0]             middle_triple;
  logic [7:SPLIT+1][23:0] tail_pixels;

  assign tail_codes    = {18'd0, middle_codes};
  assign middle_step   = step_size(middle_q);
  assign middle_triple = triple_size(middle_q);

  always_comb begin
    logic [7:0] rec;

    for (int c = 0; c < 3; c++) begin
      rec = middle_pixels[SPLIT][23-8*c -: 8];
      for (int p = SPLIT + 1; p <= 7; p++) begin
        rec = rebuild(rec, code_of(tail_codes, p, c), middle_step, middle_triple);
        tail_pixels[p][23-8*c -: 8] = rec;
      end
    end
  end

  logic [17:0]      out_base;
  logic [7:1][23:0] out_pixels;
  logic [6:0]       middle_bound;
  logic [6:1]       out_bound;

  assign middle_bound = codec_bound(middle_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_base   <= middle_base;
    out_pixels <= {tail_pixels, middle_pixels};
    out_bound  <= middle_bound[6:1];
  end

  // Every bound is even
  assign dec_bound = {out_bound, 1'b0};

  // Pixel 0 is the base with its fixed low bits 10
  assign dec_pixels = {out_pixels, out_base[17:12], 2'b10, out_base[11:6], 2'b10, out_base[5:0], 2'b10};

endmodule
