// ----------------------------------------------------------------------------
// reg_file_counter.sv   Saturating 16-bit event counter
// ----------------------------------------------------------------------------

module reg_file_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [15:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (increment && count != '1) begin
      count <= count + 16'd1;
    end
  end

endmodule
