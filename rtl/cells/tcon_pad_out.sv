// ----------------------------------------------------------------------------
// tcon_pad_out.sv   Output pad, 16 mA
// ----------------------------------------------------------------------------

module tcon_pad_out (
  input  logic core,
  output logic pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_pad (
    .c2p (core),
    .pad (pad)
  );

endmodule
