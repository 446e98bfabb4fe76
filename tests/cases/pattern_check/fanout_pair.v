// ----------------------------------------------------------------------------
// fanout_pair.v   One net with two loads, for pin fault injection
// ----------------------------------------------------------------------------

module fanout_pair (a, b, y1, y2);
  input a;
  input b;
  output y1;
  output y2;

  wire n;

  sg13g2_buf_1 \u_drive.cell  (.A(a),
    .X(n));
  sg13g2_nand2_1 \g1.cell$a  (.A(n),
    .B(b),
    .Y(y1));
  sg13g2_nand2_1 g2 (.A(n),
    .B(b),
    .Y(y2));
endmodule
