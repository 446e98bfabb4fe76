// ----------------------------------------------------------------------------
// tcon_sram_2p.sv   Two-port SRAM macro with capture registers and BIST
// ----------------------------------------------------------------------------

module tcon_sram_2p
  import tcon_pkg::*;
#(
  parameter int DEPTH     = 512,
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 a_enable,
  input  logic                 a_write,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_wdata,
  input  logic [WIDTH-1:0]     a_wmask,
  output logic [WIDTH-1:0]     a_rdata,
  input  logic                 b_enable,
  input  logic                 b_write,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_wdata,
  input  logic [WIDTH-1:0]     b_wmask,
  output logic [WIDTH-1:0]     b_rdata,
  input  bist_bus_t            bist_bus,
  output logic                 bist_fail
);

  logic                 a_men;
  logic                 b_men;
  logic [WIDTH-1:0]     a_dout;
  logic [WIDTH-1:0]     b_dout;
  logic                 bist_en;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_addr;
  logic [WIDTH-1:0]     bist_din;
  logic [WIDTH-1:0]     bist_bm;

  // Functional ports, held off during scan shift and while port A runs BIST
  assign a_men = a_enable & ~scan_en;
  assign b_men = b_enable & ~scan_en & ~bist_en;

  // Capture registers at the pin edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
      b_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
      b_rdata <= b_dout;
    end
  end

  tcon_bist_stage #(
    .DEPTH     (DEPTH),
    .WIDTH     (WIDTH),
    .ADDR_BITS (ADDR_BITS)
  ) u_bist_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bus       (bist_bus),
    .rdata     (a_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .fail      (bist_fail)
  );

  // Macro
  if (DEPTH == 1024) begin : g_1024x32
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_write),
      .A_REN       (~a_write),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (a_wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (b_write),
      .B_REN       (~b_write),
      .B_ADDR      (b_addr),
      .B_DIN       (b_wdata),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (b_wmask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_write),
      .A_REN       (~a_write),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (a_wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (b_write),
      .B_REN       (~b_write),
      .B_ADDR      (b_addr),
      .B_DIN       (b_wdata),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (b_wmask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end

  // Datasheet rule: no access in the cycle before or after BIST_EN changes
  logic bist_en_prev;
  logic access_prev;
  logic access_now;

  assign access_now = bist_en ? bist_men : (a_men | b_men);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_prev <= 1'b0;
      access_prev  <= 1'b0;
    end else begin
      bist_en_prev <= bist_en;
      access_prev  <= access_now;
      assert (bist_en == bist_en_prev || (!access_now && !access_prev));
    end
  end

endmodule
