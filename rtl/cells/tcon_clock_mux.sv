// ----------------------------------------------------------------------------
// tcon_clock_mux.sv   Clock or reset select cell
// ----------------------------------------------------------------------------

module tcon_clock_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  sg13g2_mux2_2 u_cell (
    .A0 (in0),
    .A1 (in1),
    .S  (select),
    .X  (out)
  );

endmodule
