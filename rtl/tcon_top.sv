// ----------------------------------------------------------------------------
// tcon_top.sv   Bainbridge-TCON chip with its pad ring
// ----------------------------------------------------------------------------

module tcon_top (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  input  logic        link_ctrl,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        link_credit,
  output logic        link_rclk,
  output logic        spi_miso,
  output logic        pnl_clk,
  output logic [23:0] pnl_data,
  output logic        pnl_hs,
  output logic        pnl_vs,
  output logic        pnl_de
);

  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        link_clk_core;
  logic [15:0] link_data_core;
  logic        link_valid_core;
  logic        link_ctrl_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        link_credit_core;
  logic        link_rclk_core;
  logic        spi_miso_core;
  logic        pnl_clk_core;
  logic [23:0] pnl_data_core;
  logic        pnl_hs_core;
  logic        pnl_vs_core;
  logic        pnl_de_core;

  // ==========================================================================
  // System and test inputs
  // ==========================================================================

  tcon_pad_in u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_core)
  );

  tcon_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  tcon_pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  tcon_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  // ==========================================================================
  // Link inputs
  // ==========================================================================

  tcon_pad_in u_pad_link_clk (
    .pad  (link_clk),
    .core (link_clk_core)
  );

  tcon_pad_in u_pad_link_data_0 (
    .pad  (link_data[0]),
    .core (link_data_core[0])
  );

  tcon_pad_in u_pad_link_data_1 (
    .pad  (link_data[1]),
    .core (link_data_core[1])
  );

  tcon_pad_in u_pad_link_data_2 (
    .pad  (link_data[2]),
    .core (link_data_core[2])
  );

  tcon_pad_in u_pad_link_data_3 (
    .pad  (link_data[3]),
    .core (link_data_core[3])
  );

  tcon_pad_in u_pad_link_data_4 (
    .pad  (link_data[4]),
    .core (link_data_core[4])
  );

  tcon_pad_in u_pad_link_data_5 (
    .pad  (link_data[5]),
    .core (link_data_core[5])
  );

  tcon_pad_in u_pad_link_data_6 (
    .pad  (link_data[6]),
    .core (link_data_core[6])
  );

  tcon_pad_in u_pad_link_data_7 (
    .pad  (link_data[7]),
    .core (link_data_core[7])
  );

  tcon_pad_in u_pad_link_data_8 (
    .pad  (link_data[8]),
    .core (link_data_core[8])
  );

  tcon_pad_in u_pad_link_data_9 (
    .pad  (link_data[9]),
    .core (link_data_core[9])
  );

  tcon_pad_in u_pad_link_data_10 (
    .pad  (link_data[10]),
    .core (link_data_core[10])
  );

  tcon_pad_in u_pad_link_data_11 (
    .pad  (link_data[11]),
    .core (link_data_core[11])
  );

  tcon_pad_in u_pad_link_data_12 (
    .pad  (link_data[12]),
    .core (link_data_core[12])
  );

  tcon_pad_in u_pad_link_data_13 (
    .pad  (link_data[13]),
    .core (link_data_core[13])
  );

  tcon_pad_in u_pad_link_data_14 (
    .pad  (link_data[14]),
    .core (link_data_core[14])
  );

  tcon_pad_in u_pad_link_data_15 (
    .pad  (link_data[15]),
    .core (link_data_core[15])
  );

  tcon_pad_in u_pad_link_valid (
    .pad  (link_valid),
    .core (link_valid_core)
  );

  tcon_pad_in u_pad_link_ctrl (
    .pad  (link_ctrl),
    .core (link_ctrl_core)
  );

  // ==========================================================================
  // Link outputs
  // ==========================================================================

  tcon_pad_out u_pad_link_credit (
    .core (link_credit_core),
    .pad  (link_credit)
  );

  tcon_pad_out u_pad_link_rclk (
    .core (link_rclk_core),
    .pad  (link_rclk)
  );

  // ==========================================================================
  // SPI
  // ==========================================================================

  tcon_pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_core)
  );

  tcon_pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  tcon_pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  tcon_pad_out u_pad_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  // ==========================================================================
  // Panel outputs
  // ==========================================================================

  tcon_pad_out u_pad_pnl_clk (
    .core (pnl_clk_core),
    .pad  (pnl_clk)
  );

  tcon_pad_out u_pad_pnl_data_0 (
    .core (pnl_data_core[0]),
    .pad  (pnl_data[0])
  );

  tcon_pad_out u_pad_pnl_data_1 (
    .core (pnl_data_core[1]),
    .pad  (pnl_data[1])
  );

  tcon_pad_out u_pad_pnl_data_2 (
    .core (pnl_data_core[2]),
    .pad  (pnl_data[2])
  );

  tcon_pad_out u_pad_pnl_data_3 (
    .core (pnl_data_core[3]),
    .pad  (pnl_data[3])
  );

  tcon_pad_out u_pad_pnl_data_4 (
    .core (pnl_data_core[4]),
    .pad  (pnl_data[4])
  );

  tcon_pad_out u_pad_pnl_data_5 (
    .core (pnl_data_core[5]),
    .pad  (pnl_data[5])
  );

  tcon_pad_out u_pad_pnl_data_6 (
    .core (pnl_data_core[6]),
    .pad  (pnl_data[6])
  );

  tcon_pad_out u_pad_pnl_data_7 (
    .core (pnl_data_core[7]),
    .pad  (pnl_data[7])
  );

  tcon_pad_out u_pad_pnl_data_8 (
    .core (pnl_data_core[8]),
    .pad  (pnl_data[8])
  );

  tcon_pad_out u_pad_pnl_data_9 (
    .core (pnl_data_core[9]),
    .pad  (pnl_data[9])
  );

  tcon_pad_out u_pad_pnl_data_10 (
    .core (pnl_data_core[10]),
    .pad  (pnl_data[10])
  );

  tcon_pad_out u_pad_pnl_data_11 (
    .core (pnl_data_core[11]),
    .pad  (pnl_data[11])
  );

  tcon_pad_out u_pad_pnl_data_12 (
    .core (pnl_data_core[12]),
    .pad  (pnl_data[12])
  );

  tcon_pad_out u_pad_pnl_data_13 (
    .core (pnl_data_core[13]),
    .pad  (pnl_data[13])
  );

  tcon_pad_out u_pad_pnl_data_14 (
    .core (pnl_data_core[14]),
    .pad  (pnl_data[14])
  );

  tcon_pad_out u_pad_pnl_data_15 (
    .core (pnl_data_core[15]),
    .pad  (pnl_data[15])
  );

  tcon_pad_out u_pad_pnl_data_16 (
    .core (pnl_data_core[16]),
    .pad  (pnl_data[16])
  );

  tcon_pad_out u_pad_pnl_data_17 (
    .core (pnl_data_core[17]),
    .pad  (pnl_data[17])
  );

  tcon_pad_out u_pad_pnl_data_18 (
    .core (pnl_data_core[18]),
    .pad  (pnl_data[18])
  );

  tcon_pad_out u_pad_pnl_data_19 (
    .core (pnl_data_core[19]),
    .pad  (pnl_data[19])
  );

  tcon_pad_out u_pad_pnl_data_20 (
    .core (pnl_data_core[20]),
    .pad  (pnl_data[20])
  );

  tcon_pad_out u_pad_pnl_data_21 (
    .core (pnl_data_core[21]),
    .pad  (pnl_data[21])
  );

  tcon_pad_out u_pad_pnl_data_22 (
    .core (pnl_data_core[22]),
    .pad  (pnl_data[22])
  );

  tcon_pad_out u_pad_pnl_data_23 (
    .core (pnl_data_core[23]),
    .pad  (pnl_data[23])
  );

  tcon_pad_out u_pad_pnl_hs (
    .core (pnl_hs_core),
    .pad  (pnl_hs)
  );

  tcon_pad_out u_pad_pnl_vs (
    .core (pnl_vs_core),
    .pad  (pnl_vs)
  );

  tcon_pad_out u_pad_pnl_de (
    .core (pnl_de_core),
    .pad  (pnl_de)
  );

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  tcon_pad_supply #(.KIND("VDD")) u_pad_vdd_west ();
  tcon_pad_supply #(.KIND("VDD")) u_pad_vdd_north ();
  tcon_pad_supply #(.KIND("VDD")) u_pad_vdd_east ();
  tcon_pad_supply #(.KIND("VDD")) u_pad_vdd_south ();
  tcon_pad_supply #(.KIND("VDD")) u_pad_vdd_east2 ();

  tcon_pad_supply #(.KIND("VSS")) u_pad_vss_west ();
  tcon_pad_supply #(.KIND("VSS")) u_pad_vss_north ();
  tcon_pad_supply #(.KIND("VSS")) u_pad_vss_east ();
  tcon_pad_supply #(.KIND("VSS")) u_pad_vss_south ();
  tcon_pad_supply #(.KIND("VSS")) u_pad_vss_east2 ();

  tcon_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_west ();
  tcon_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_north ();
  tcon_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_east ();
  tcon_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_south ();

  tcon_pad_supply #(.KIND("IOVSS")) u_pad_iovss_west ();
  tcon_pad_supply #(.KIND("IOVSS")) u_pad_iovss_north ();
  tcon_pad_supply #(.KIND("IOVSS")) u_pad_iovss_east ();
  tcon_pad_supply #(.KIND("IOVSS")) u_pad_iovss_south ();

  // ==========================================================================
  // Core
  // ==========================================================================

  tcon_core u_core (
    .core_clk    (core_clk_core),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .link_clk    (link_clk_core),
    .link_data   (link_data_core),
    .link_valid  (link_valid_core),
    .link_ctrl   (link_ctrl_core),
    .spi_sclk    (spi_sclk_core),
    .spi_cs_n    (spi_cs_n_core),
    .spi_mosi    (spi_mosi_core),
    .link_credit (link_credit_core),
    .link_rclk   (link_rclk_core),
    .spi_miso    (spi_miso_core),
    .pnl_clk     (pnl_clk_core),
    .pnl_data    (pnl_data_core),
    .pnl_hs      (pnl_hs_core),
    .pnl_vs      (pnl_vs_core),
    .pnl_de      (pnl_de_core)
  );

endmodule
