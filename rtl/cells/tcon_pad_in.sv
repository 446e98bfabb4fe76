// ----------------------------------------------------------------------------
// tcon_pad_in.sv   Input pad
// ----------------------------------------------------------------------------

module tcon_pad_in (
  input  logic pad,
  output logic core
);

  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad (pad),
    .p2c (core)
  );

endmodule
