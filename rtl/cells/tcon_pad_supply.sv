// ----------------------------------------------------------------------------
// tcon_pad_supply.sv   Core or I/O supply pad
// ----------------------------------------------------------------------------

module tcon_pad_supply #(
  parameter string KIND = "VDD"
) ();

  if (KIND == "VDD") begin : g_vdd
    (* keep *)
    sg13g2_IOPadVdd u_pad ();
  end else if (KIND == "VSS") begin : g_vss
    (* keep *)
    sg13g2_IOPadVss u_pad ();
  end else if (KIND == "IOVDD") begin : g_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_pad ();
  end else begin : g_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_pad ();
  end

endmodule
