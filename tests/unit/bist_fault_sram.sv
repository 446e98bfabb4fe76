// ----------------------------------------------------------------------------
// bist_fault_sram.sv   SRAM macro models with injectable cell faults
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package bist_fault_pkg;

  typedef enum logic [2:0] {
    FAULT_NONE,
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_TRANSITION,
    FAULT_COUPLING
  } fault_kind_t;

  // A transition fault blocks the rising (0 to 1) or the falling write of its cell.
  // A coupling fault acts on each rising transition of the aggressor cell.
  typedef enum logic [1:0] {
    EFFECT_FLIP,
    EFFECT_FORCE_0,
    EFFECT_FORCE_1
  } coupling_effect_t;

  typedef struct {
    fault_kind_t      kind;
    int               address;
    int               bit_index;
    logic             rising;
    int               aggressor_address;
    int               aggressor_bit;
    coupling_effect_t effect;
  } fault_t;

  function automatic fault_t no_fault();
    fault_t fault;
    fault.kind              = FAULT_NONE;
    fault.address           = 0;
    fault.bit_index         = 0;
    fault.rising            = 1'b1;
    fault.aggressor_address = 0;
    fault.aggressor_bit     = 0;
    fault.effect            = EFFECT_FLIP;
    return fault;
  endfunction

endpackage

// ============================================================================
// Cell array with two ports and one fault
// ============================================================================

module bist_fault_array
  import bist_fault_pkg::*;
#(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 a_clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_din,
  input  logic [WIDTH-1:0]     a_bm,
  output logic [WIDTH-1:0]     a_dout,
  input  logic                 b_clk,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_din,
  input  logic [WIDTH-1:0]     b_bm,
  output logic [WIDTH-1:0]     b_dout
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  logic [WIDTH-1:0] cells [DEPTH];
  fault_t           fault = no_fault();
  bit               inert;
  int               fault_hits;
  int               port_a_writes;

  // With +bist_fault_inert every fault request is dropped, so that the
  // bench can be shown to fail when no fault reaches the array.
  initial begin
    inert         = $test$plusargs("bist_fault_inert");
    fault_hits    = 0;
    port_a_writes = 0;
  end

  // ==========================================================================
  // Fault control from the bench
  // ==========================================================================

  task automatic set_fault(input fault_t request);
    if (inert) begin
      return;
    end
    fault      = request;
    fault_hits = 0;
    if (fault.kind == FAULT_STUCK_0) begin
      cells[fault.address][fault.bit_index] = 1'b0;
    end else if (fault.kind == FAULT_STUCK_1) begin
      cells[fault.address][fault.bit_index] = 1'b1;
    end
  endtask

  task automatic clear_fault();
    fault = no_fault();
  endtask

  // ==========================================================================
  // Faulty write
  // ==========================================================================

  // Cells are updated with nonblocking assignments, so that a read on the
  // other port at the same edge returns the old word, as in the kit's models.
  task automatic write_word(input int address, input logic [WIDTH-1:0] mask, input logic [WIDTH-1:0] data,
                            output logic [WIDTH-1:0] next);
    logic [WIDTH-1:0] previous;
    logic             wanted;

    previous = cells[address];
    next     = (previous & ~mask) | (data & mask);

    // Victim cell
    if (fault.kind != FAULT_NONE && fault.kind != FAULT_COUPLING && address == fault.address) begin
      wanted = next[fault.bit_index];
      case (fault.kind)
        FAULT_STUCK_0: begin
          next[fault.bit_index] = 1'b0;
        end
        FAULT_STUCK_1: begin
          next[fault.bit_index] = 1'b1;
        end
        default: begin
          if (previous[fault.bit_index] === !fault.rising && wanted === fault.rising) begin
            next[fault.bit_index] = previous[fault.bit_index];
          end
        end
      endcase
      if (next[fault.bit_index] !== wanted) begin
        fault_hits++;
      end
    end

    cells[address] <= next;

    // Aggressor cell
    if (fault.kind == FAULT_COUPLING && address == fault.aggressor_address &&
        previous[fault.aggressor_bit] === 1'b0 && next[fault.aggressor_bit] === 1'b1) begin
      case (fault.effect)
        EFFECT_FLIP: begin
          cells[fault.address][fault.bit_index] <= ~cells[fault.address][fault.bit_index];
        end
        EFFECT_FORCE_0: begin
          cells[fault.address][fault.bit_index] <= 1'b0;
        end
        default: begin
          cells[fault.address][fault.bit_index] <= 1'b1;
        end
      endcase
      fault_hits++;
    end
  endtask

  // ==========================================================================
  // Ports
  // ==========================================================================

  // A write with the read enable also high passes the written word to the
  // output, as the kit's macros do.
  logic [WIDTH-1:0] a_written;
  logic [WIDTH-1:0] b_written;

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      write_word(int'(a_addr), a_bm, a_din, a_written);
      port_a_writes++;
      if (a_ren) begin
        a_dout <= a_written;
      end
    end else if (a_men && a_ren) begin
      a_dout <= cells[a_addr];
    end
  end

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      write_word(int'(b_addr), b_bm, b_din, b_written);
      if (b_ren) begin
        b_dout <= b_written;
      end
    end else if (b_men && b_ren) begin
      b_dout <= cells[b_addr];
    end
  end

endmodule

// ============================================================================
// Single-port macros
// ============================================================================

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  bist_fault_array #(
    .WIDTH     (64),
    .ADDR_BITS (11)
  ) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr ('0),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout ()
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  bist_fault_array #(
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr ('0),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout ()
  );

endmodule

// ============================================================================
// Two-port macros
// ============================================================================

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  bist_fault_array #(
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .b_men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen  (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_ren  (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din  (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm   (B_BIST_EN ? B_BIST_BM : B_BM),
    .b_dout (B_DOUT)
  );

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  bist_fault_array #(
    .WIDTH     (32),
    .ADDR_BITS (10)
  ) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .b_men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen  (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_ren  (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din  (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm   (B_BIST_EN ? B_BIST_BM : B_BM),
    .b_dout (B_DOUT)
  );

endmodule
