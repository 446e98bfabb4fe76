// ----------------------------------------------------------------------------
// tcon_clock_buf.sv   Clock buffer that carries a generated clock
// ----------------------------------------------------------------------------

module tcon_clock_buf (
  input  logic in,
  output logic out
);

  sg13g2_buf_4 u_cell (
    .A (in),
    .X (out)
  );

endmodule
