// ----------------------------------------------------------------------------
// clock_reset.sv   Clock muxes, panel clock divider and reset synchronizers
// ----------------------------------------------------------------------------

module clock_reset (
  input  logic       core_clk,
  input  logic       link_clk_in,
  input  logic       spi_sclk_in,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       link_reset_req,
  input  logic       core_reset_req,

  output logic       link_clk,
  output logic       spi_clk,
  output logic       pnl_clk,
  output logic       pnl_out_clk,
  output logic       link_rclk,
  output logic [3:0] pixel_phase,

  output logic       reg_rst_n,
  output logic       core_rst_n,
  output logic       fifo_rst_n,
  output logic       link_rst_n
);

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------

  tcon_clock_mux u_link_clk_mux (
    .in0    (link_clk_in),
    .in1    (core_clk),
    .select (test_mode),
    .out    (link_clk)
  );

  tcon_clock_mux u_spi_clk_mux (
    .in0    (spi_sclk_in),
    .in1    (core_clk),
    .select (test_mode),
    .out    (spi_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The soft resets come from core registers, so they are masked in test
  // mode, where the synchronizers pass their input straight through.
  logic core_reset_in_n;
  logic fifo_reset_in_n;
  logic link_sync_n;

  assign core_reset_in_n = rst_n & ~(core_reset_req & ~test_mode);
  assign fifo_reset_in_n = rst_n & ~((core_reset_req | link_reset_req) & ~test_mode);

  tcon_reset_sync u_reg_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  tcon_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tcon_reset_sync u_fifo_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (fifo_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_rst_n)
  );

  tcon_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (fifo_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (link_sync_n)
  );

  // The link side stays in reset, with link_rclk low, for 16 more link
  // cycles. The receiver then has seen the clock stop and cleared its count,
  // even after the shortest reset, and no word it sent before the reset is
  // taken after it.
  logic [4:0] link_hold;
  logic       link_release;

  always_ff @(posedge link_clk or negedge link_sync_n) begin
    if (!link_sync_n) begin
      link_hold    <= '0;
      link_release <= 1'b0;
    end else begin
      if (!link_hold[4]) begin
        link_hold <= link_hold + 5'd1;
      end
      link_release <= link_hold[4];
    end
  end

  tcon_clock_mux u_link_reset_bypass (
    .in0    (link_release),
    .in1    (fifo_reset_in_n),
    .select (test_mode),
    .out    (link_rst_n)
  );

  // --------------------------------------------------------------------------
  // Returned link clock
  // --------------------------------------------------------------------------

  logic rclk_enable;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rclk_enable <= 1'b0;
    end else begin
      rclk_enable <= 1'b1;
    end
  end

  tcon_clock_gate u_link_rclk_gate (
    .clk         (link_clk),
    .enable      (rclk_enable),
    .test_enable (scan_en),
    .gated_clk   (link_rclk)
  );

  // --------------------------------------------------------------------------
  // Panel clock
  // --------------------------------------------------------------------------

  // The divider rises when the phase turns from 5 to 6 and falls with the
  // panel's core registers, which therefore change 6 cycles before each
  // rising edge of the panel clock.
  logic pnl_divider;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_phase <= '0;
      pnl_divider <= 1'b0;
    end else begin
      pixel_phase <= (pixel_phase == 4'd11) ? 4'd0 : pixel_phase + 4'd1;
      if (pixel_phase == 4'd5) begin
        pnl_divider <= 1'b1;
      end else if (pixel_phase == 4'd11) begin
        pnl_divider <= 1'b0;
      end
    end
  end

  tcon_clock_buf u_pnl_clk_buf (
    .in  (pnl_divider),
    .out (pnl_clk)
  );

  tcon_clock_mux u_pnl_clk_mux (
    .in0    (pnl_clk),
    .in1    (core_clk),
    .select (test_mode),
    .out    (pnl_out_clk)
  );

endmodule
