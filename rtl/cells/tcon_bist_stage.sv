// ----------------------------------------------------------------------------
// tcon_bist_stage.sv   BIST register stage and compare beside one macro
// ----------------------------------------------------------------------------

module tcon_bist_stage
  import tcon_pkg::*;
#(
  parameter int DEPTH     = 2048,
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  bist_bus_t            bus,
  input  logic [WIDTH-1:0]     rdata,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [WIDTH-1:0]     bist_din,
  output logic [WIDTH-1:0]     bist_bm,
  output logic                 fail
);

  bist_bus_t bus_q;
  logic      in_range;
  logic      compare_pending;
  logic      compare_now;
  logic      expect_pending;
  logic      expect_now;

  // Broadcast stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q <= bus;
    end
  end

  // Addresses at or above this macro's depth would alias, so they are skipped
  assign in_range = (32'(bus_q.addr) < DEPTH);

  assign bist_en   = bus_q.active;
  assign bist_men  = bus_q.enable & in_range & ~scan_en;
  assign bist_wen  = bus_q.write;
  assign bist_ren  = bus_q.read;
  assign bist_addr = bus_q.addr[ADDR_BITS-1:0];
  assign bist_din  = {WIDTH{bus_q.data}};
  assign bist_bm   = {WIDTH{1'b1}};

  // Compare two cycles after the read, on the wrapper's capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_now     <= 1'b0;
      expect_pending  <= 1'b0;
      expect_now      <= 1'b0;
      fail            <= 1'b0;
    end else begin
      compare_pending <= bus_q.compare & bus_q.read & bus_q.enable & in_range;
      compare_now     <= compare_pending;
      expect_pending  <= bus_q.expect_one;
      expect_now      <= expect_pending;
      fail            <= compare_now & (rdata != {WIDTH{expect_now}});
    end
  end

endmodule
