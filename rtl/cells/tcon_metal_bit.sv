// ----------------------------------------------------------------------------
// tcon_metal_bit.sv   Metal revision bit on a tie cell pair
// ----------------------------------------------------------------------------

module tcon_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic out
);

  logic tie_high;
  logic tie_low;

  // Both cells stay in every revision, so that a metal-only change can
  // move the bit to the other one. The unused output is left open.
  (* keep *)
  sg13g2_tiehi u_tie_high (
    .L_HI (tie_high)
  );

  (* keep *)
  sg13g2_tielo u_tie_low (
    .L_LO (tie_low)
  );

  assign out = VALUE ? tie_high : tie_low;

endmodule
