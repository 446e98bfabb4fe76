// ----------------------------------------------------------------------------
// tcon_reset_sync.sv   Reset with asynchronous assertion and synchronous release
// ----------------------------------------------------------------------------

module tcon_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Test mode takes the reset straight from its source, so scan shift
  // and capture control every register's reset from the pad.
  tcon_clock_mux u_bypass (
    .in0    (release_stage2),
    .in1    (rst_in_n),
    .select (test_mode),
    .out    (rst_out_n)
  );

endmodule
