// ----------------------------------------------------------------------------
// tcon_sram_1p.sv   Single-port SRAM macro with capture register and BIST
// ----------------------------------------------------------------------------

module tcon_sram_1p
  import tcon_pkg::*;
#(
  parameter int DEPTH     = 2048,
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic [WIDTH-1:0]     wmask,
  output logic [WIDTH-1:0]     rdata,
  input  bist_bus_t            bist_bus,
  output logic                 bist_fail
);

  logic                 macro_men;
  logic                 macro_wen;
  logic                 macro_ren;
  logic [WIDTH-1:0]     macro_dout;
  logic                 bist_en;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_addr;
  logic [WIDTH-1:0]     bist_din;
  logic [WIDTH-1:0]     bist_bm;

  // Functional port, held off during scan shift
  assign macro_men = enable & ~scan_en;
  assign macro_wen = write;
  assign macro_ren = ~write;

  // Capture register at the pin edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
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
    .rdata     (rdata),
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
  if (DEPTH == 2048 && WIDTH == 64) begin : g_2048x64
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end else begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

  // Datasheet rule: no access in the cycle before or after BIST_EN changes
  logic bist_en_prev;
  logic access_prev;
  logic access_now;

  assign access_now = bist_en ? bist_men : macro_men;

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
