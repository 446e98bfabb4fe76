// ----------------------------------------------------------------------------
// reg_file_reset_timer.sv   Soft reset request held for 16 cycles
// ----------------------------------------------------------------------------

module reg_file_reset_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic request
);

  logic [3:0] cycles_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      cycles_left <= '0;
    end else if (start) begin
      request     <= 1'b1;
      cycles_left <= 4'd15;
    end else if (request) begin
      request     <= (cycles_left != '0);
      cycles_left <= cycles_left - 4'd1;
    end
  end

endmodule
