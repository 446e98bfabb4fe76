// ----------------------------------------------------------------------------
// netlist.v   Register file read path with the revision tie pairs
// ----------------------------------------------------------------------------

module tcon_top (core_clk,
    spi_miso);
 input core_clk;
 output spi_miso;

 wire _1521_;
 wire _1522_;
 wire net1188;
 wire net1189;
 wire \u_core.u_reg_file._0412_ ;
 wire \u_core.u_reg_file._0413_ ;
 wire \u_core.u_reg_file._0414_ ;
 wire \u_core.u_reg_file._0415_ ;
 wire \u_core.u_reg_file._0416_ ;
 wire \u_core.u_reg_file.metal_revision[0] ;
 wire \u_core.u_reg_file.metal_revision[1] ;
 wire \u_core.u_reg_file.metal_revision[2] ;
 wire \u_core.u_reg_file.metal_revision[3] ;
 wire \u_core.u_reg_file.u_metal_bit2.tie_high ;
 wire \u_core.u_reg_file.read_data[0] ;
 wire \u_core.u_reg_file.read_data[1] ;
 wire \u_core.u_reg_file.read_data[2] ;
 wire \u_core.u_reg_file.read_data[3] ;

 sg13g2_tielo _1953_ (.L_LO(_1521_));
 sg13g2_tiehi _1954_ (.L_HI(_1522_));
 sg13g2_tiehi \u_core.u_reg_file.u_metal_bit0.u_tie_high  ();
 sg13g2_tielo \u_core.u_reg_file.u_metal_bit0.u_tie_low  (.L_LO(\u_core.u_reg_file.metal_revision[0] ));
 sg13g2_tiehi \u_core.u_reg_file.u_metal_bit1.u_tie_high  ();
 sg13g2_tielo \u_core.u_reg_file.u_metal_bit1.u_tie_low  (.L_LO(\u_core.u_reg_file.metal_revision[1] ));
 sg13g2_tiehi \u_core.u_reg_file.u_metal_bit2.u_tie_high  (
    .L_HI(\u_core.u_reg_file.u_metal_bit2.tie_high )
  );
 sg13g2_tielo \u_core.u_reg_file.u_metal_bit2.u_tie_low  (
    .L_LO(\u_core.u_reg_file.metal_revision[2] )
  );
 sg13g2_tiehi \u_core.u_reg_file.u_metal_bit3.u_tie_high  ();
 sg13g2_tielo \u_core.u_reg_file.u_metal_bit3.u_tie_low  (.L_LO(\u_core.u_reg_file.metal_revision[3] ));

 sg13g2_a22oi_1 \u_core.u_reg_file._2301_  (.Y(\u_core.u_reg_file._0412_ ),
    .A1(\u_core.u_reg_file.metal_revision[0] ),
    .A2(net1188),
    .B1(_1522_),
    .B2(net1189));
 sg13g2_a22oi_1 \u_core.u_reg_file._2302_  (.Y(\u_core.u_reg_file._0413_ ),
    .A1(\u_core.u_reg_file.metal_revision[1] ),
    .A2(net1188),
    .B1(_1521_),
    .B2(net1189));
 sg13g2_a22oi_1 \u_core.u_reg_file._2303_  (.Y(\u_core.u_reg_file._0414_ ),
    .A1(\u_core.u_reg_file.metal_revision[2] ),
    .A2(net1188),
    .B1(_1521_),
    .B2(net1189));
 sg13g2_nand2_1 \u_core.u_reg_file._2304_  (.Y(\u_core.u_reg_file._0415_ ),
    .A(\u_core.u_reg_file.metal_revision[3] ),
    .B(net1188));
 sg13g2_inv_1 \u_core.u_reg_file._2305_  (.Y(\u_core.u_reg_file.read_data[0] ),
    .A(\u_core.u_reg_file._0412_ ));
 sg13g2_inv_1 \u_core.u_reg_file._2306_  (.Y(\u_core.u_reg_file.read_data[1] ),
    .A(\u_core.u_reg_file._0413_ ));
 sg13g2_inv_1 \u_core.u_reg_file._2307_  (.Y(\u_core.u_reg_file.read_data[2] ),
    .A(\u_core.u_reg_file._0414_ ));
 sg13g2_buf_1 \u_core.u_reg_file._2308_  (.X(\u_core.u_reg_file.read_data[3] ),
    .A(\u_core.u_reg_file._0415_ ));
 sg13g2_buf_2 fanout1188 (.X(net1188),
    .A(core_clk));
 sg13g2_buf_2 fanout1189 (.X(net1189),
    .A(core_clk));
 sg13g2_buf_1 output12 (.X(spi_miso),
    .A(\u_core.u_reg_file.read_data[0] ));
endmodule
