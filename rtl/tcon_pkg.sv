// ----------------------------------------------------------------------------
// tcon_pkg.sv   Bainbridge-TCON parameters and shared types
// ----------------------------------------------------------------------------

package tcon_pkg;

  // Sizing
  parameter int CANDIDATES_PER_PASS = 8;

  // Frame geometry
  parameter int H_ACTIVE        = 400;
  parameter int H_TOTAL         = 440;
  parameter int V_ACTIVE_RESET  = 240;
  parameter int V_TOTAL_RESET   = 268;
  parameter int GROUPS_PER_LINE = 50;
  parameter int WORDS_PER_LINE  = 600;
  parameter int ENTRIES_PER_LINE = 300;
  parameter int PIXEL_DIVIDE    = 12;

  // Link
  parameter logic [15:0] FRAME_START_WORD = 16'hF5A0;
  parameter int FIFO_DEPTH        = 32;
  parameter int FIFO_DATA_ENTRIES = 31;

  // Frame store
  parameter int BANKS       = 6;
  parameter int BANK_WORDS  = 2048;
  parameter int RD_LATENCY  = 3;
  parameter int DEC_LATENCY = 2;

  // Memories: 0..5 banks, 6..8 tables, 9 histogram, 10 line buffer
  parameter int MACROS = 11;

  // Codec steps and error bounds
  function automatic logic [6:0] codec_step(input logic [2:0] q);
    case (q)
      3'd0:    codec_step = 7'd1;
      3'd1:    codec_step = 7'd2;
      3'd2:    codec_step = 7'd4;
      3'd3:    codec_step = 7'd6;
      3'd4:    codec_step = 7'd10;
      3'd5:    codec_step = 7'd16;
      3'd6:    codec_step = 7'd32;
      default: codec_step = 7'd64;
    endcase
  endfunction

  function automatic logic [6:0] codec_bound(input logic [2:0] q);
    codec_bound = (q == 3'd0) ? 7'd2 : codec_step(q);
  endfunction

  // Link FIFO entry
  typedef struct packed {
    logic        marker;
    logic [15:0] word1;
    logic [15:0] word0;
  } fifo_entry_t;

  // BIST broadcast bus
  typedef struct packed {
    logic        active;
    logic        enable;
    logic        write;
    logic        read;
    logic [10:0] addr;
    logic        data;
    logic        compare;
    logic        expect_one;
  } bist_bus_t;

endpackage
