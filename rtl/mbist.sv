// ----------------------------------------------------------------------------
// mbist.sv   March C- controller for all macros at once
// ----------------------------------------------------------------------------

module mbist
  import tcon_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [MACROS-1:0] fail,
  output bist_bus_t         bist_bus,
  output logic              bist_active,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [MACROS-1:0] fail_map
);

  localparam logic [10:0] LAST_ADDRESS = 11'd2047;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;

  // Idle cycles on the broadcast bus: two before BIST_EN rises, two with
  // BIST_EN high before the first operation and after the last one, and
  // two after it falls.
  localparam logic [2:0]  LEAD_LAST    = 3'd2;

  // The run ends once the last read's fail pulse can have arrived: the
  // stage register, two compare cycles and the fail register take four
  // cycles, and one more is allowed for a register on the way here.
  localparam logic [2:0]  TRAIL_LAST   = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    TRAIL
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  phase;
  logic [2:0]  element;
  logic        second_op;
  logic [10:0] address;
  bist_bus_t   bus_next;
  logic        op_read;
  logic        last_op;
  logic        descending;
  logic        next_descending;
  logic        last_address;

  // ==========================================================================
  // March C- elements
  // ==========================================================================
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0

  assign op_read         = (element != 3'd0) && !second_op;
  assign last_op         = (element == 3'd0) || (element == LAST_ELEMENT) || second_op;
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address    = descending ? (address == '0) : (address == LAST_ADDRESS);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      phase       <= '0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      bist_active <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
      fail_map    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= LEAD;
            phase       <= '0;
            element     <= '0;
            second_op   <= 1'b0;
            address     <= '0;
            bist_active <= 1'b1;
            done        <= 1'b0;
            pass        <= 1'b0;
            fail_map    <= '0;
          end
        end
        LEAD: begin
          phase <= phase + 3'd1;
          if (phase == LEAD_LAST) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          second_op <= ~last_op;
          if (last_op) begin
            if (!last_address) begin
              address <= descending ? address - 11'd1 : address + 11'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= TRAIL;
              phase <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? LAST_ADDRESS : '0;
            end
          end
        end
        default: begin
          phase <= phase + 3'd1;
          if (phase == TRAIL_LAST) begin
            state       <= IDLE;
            bist_active <= 1'b0;
            done        <= 1'b1;
            pass        <= ~|(fail_map | fail);
          end
        end
      endcase

      if (state != IDLE) begin
        fail_map <= fail_map | fail;
      end
    end
  end

  assign busy = bist_active;

  // ==========================================================================
  // Broadcast bus register
  // ==========================================================================

  always_comb begin
    bus_next            = '0;
    bus_next.active     = ((state == LEAD) && (phase != '0)) || (state == MARCH) ||
                          ((state == TRAIL) && (phase < 3'd2));
    bus_next.enable     = (state == MARCH);
    bus_next.write      = (state == MARCH) && !op_read;
    bus_next.read       = (state == MARCH) && op_read;
    bus_next.addr       = address;
    bus_next.data       = (element == 3'd1) || (element == 3'd3);
    bus_next.compare    = (state == MARCH) && op_read;
    bus_next.expect_one = (element == 3'd2) || (element == 3'd4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus <= bus_next;
    end
  end

endmodule
