// ----------------------------------------------------------------------------
// codec_step.sv   One closed-loop DPCM step of one channel
// ----------------------------------------------------------------------------

module codec_step (
  input  logic [7:0] rec,
  input  logic [7:0] pixel,
  input  logic [7:0] step,
  input  logic [7:0] twice,
  input  logic [7:0] triple,
  output logic [1:0] code,
  output logic [7:0] rec_next
);

  logic [8:0] upper;
  logic [9:0] lower;
  logic       below_low;
  logic       below_zero;
  logic       below_high;

  logic [8:0] minus_triple;
  logic [8:0] minus_step;
  logic [8:0] plus_step;
  logic [8:0] plus_triple;
  logic [7:0] level_down3;
  logic [7:0] level_down1;
  logic [7:0] level_up1;
  logic [7:0] level_up3;

  // Thresholds from the pixel side
  // The pixel is ready at the start of the cycle while rec arrives from the
  // previous step, so the thresholds are moved onto the pixel and each one
  // costs a compare after rec, not an add and a compare.
  assign upper = {1'b0, pixel} + {1'b0, twice};
  assign lower = {2'b00, pixel} - {2'b00, twice};

  assign below_low  = upper < {1'b0, rec};
  assign below_zero = pixel < rec;
  assign below_high = lower[9] | (lower[7:0] < rec);

  // Code
  assign code[1] = ~below_zero;
  assign code[0] = below_zero ? ~below_low : ~below_high;

  // Clamped levels, one side each
  assign minus_triple = {1'b0, rec} - {1'b0, triple};
  assign minus_step   = {1'b0, rec} - {1'b0, step};
  assign plus_step    = {1'b0, rec} + {1'b0, step};
  assign plus_triple  = {1'b0, rec} + {1'b0, triple};

  assign level_down3 = minus_triple[8] ? 8'd0 : minus_triple[7:0];
  assign level_down1 = minus_step[8] ? 8'd0 : minus_step[7:0];
  assign level_up1   = plus_step[8] ? 8'd255 : plus_step[7:0];
  assign level_up3   = plus_triple[8] ? 8'd255 : plus_triple[7:0];

  // Reconstruction
  always_comb begin
    case (code)
      2'b00:   rec_next = level_down3;
      2'b01:   rec_next = level_down1;
      2'b10:   rec_next = level_up1;
      default: rec_next = level_up3;
    endcase
  end

endmodule
