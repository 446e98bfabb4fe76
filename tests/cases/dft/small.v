// ----------------------------------------------------------------------------
// small.v   Two-flop scan design with known fault classes
// ----------------------------------------------------------------------------
module small (core_clk, rst_n, scan_en, test_mode, a, si, so, y);
 input core_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input a;
 input [0:0] si;
 output [0:0] so;
 output y;

 wire clk_c, rst_c, se_c, tm_c, a_c, si_c, q0, q1, d0, d1, term, y_c, dangling;

 // pads
 sg13g2_IOPadIn u_pad_core_clk (.p2c(clk_c), .pad(core_clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_c), .pad(rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(se_c), .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(tm_c), .pad(test_mode));
 sg13g2_IOPadIn u_pad_a (.p2c(a_c), .pad(a));
 sg13g2_IOPadIn u_pad_si (.p2c(si_c), .pad(si[0]));
 sg13g2_IOPadOut16mA u_pad_so (.c2p(q1), .pad(so[0]));
 sg13g2_IOPadOut16mA u_pad_y (.c2p(y_c), .pad(y));

 // chain si -> f0 -> f1 -> so
 sg13g2_sdfrbpq_1 \u_core.u_logic.f0  (.Q(q0), .CLK(clk_c), .RESET_B(rst_c), .SCD(si_c), .D(d0), .SCE(se_c));
 sg13g2_sdfrbpq_1 \u_core.u_logic.f1  (.Q(q1), .CLK(clk_c), .RESET_B(rst_c), .SCD(q0), .D(d1), .SCE(se_c));

 // d0 = a & q1
 sg13g2_and2_1 \u_core.u_logic.g_and  (.A(a_c), .B(q1), .X(d0));

 // d1 = q0 | (q0 & a), so the product term's stuck-at-0 is redundant
 sg13g2_and2_1 \u_core.u_logic.g_term  (.A(q0), .B(a_c), .X(term));
 sg13g2_or2_1 \u_core.u_logic.g_or  (.A(q0), .B(term), .X(d1));

 // y = !(test_mode & q1), with test_mode held at 1
 sg13g2_nand2_1 \u_core.u_logic.g_mode  (.A(tm_c), .B(q1), .Y(y_c));

 // unused output and a diode
 sg13g2_inv_1 \u_core.u_spare.g_unused  (.A(a_c), .Y(dangling));
 sg13g2_antennanp \u_core.u_spare.g_diode  (.A(a_c));
endmodule
