// ----------------------------------------------------------------------------
// link_rx.sv   Link word capture, framing, CRC check and credit return
// ----------------------------------------------------------------------------

module link_rx
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] link_data,
  input  logic        link_valid,
  input  logic        link_ctrl,

  output logic        fifo_write,
  output fifo_entry_t fifo_entry,
  input  logic [5:0]  fifo_count,
  input  logic [6:0]  grant_count,

  output logic        link_credit,
  output logic        crc_error_toggle,
  output logic        framing_error_toggle
);

  localparam int CRC_POSITION = WORDS_PER_LINE;
  localparam int COUNT_LIMIT  = WORDS_PER_LINE + 1;

  // CRC-16/CCITT-FALSE over one word, bit 15 first
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value    = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  logic [15:0] data_q;
  logic        valid_q;
  logic        ctrl_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      ctrl_q  <= 1'b0;
    end else begin
      data_q  <= link_data;
      valid_q <= link_valid;
      ctrl_q  <= link_ctrl;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic [9:0]  word_count;
  logic [15:0] crc;
  logic        pair_valid;
  logic [15:0] pair_word;
  logic        is_data;
  logic        is_control;
  logic        at_crc;
  logic        inside_line;
  logic        is_frame_start;
  logic        fifo_full;
  logic        write_data;
  logic        write_marker;
  logic        drop_pair;
  logic        crc_event;
  logic        framing_event;
  logic        refund;

  assign is_data        = valid_q & ~ctrl_q;
  assign is_control     = valid_q & ctrl_q;
  assign at_crc         = (word_count == 10'(CRC_POSITION));
  assign inside_line    = (word_count != '0) & (word_count < 10'(CRC_POSITION));
  assign is_frame_start = (data_q == FRAME_START_WORD);

  // The write register still holds an entry that the FIFO has not counted
  assign fifo_full = ({1'b0, fifo_count} + {6'b0, fifo_write}) >= 7'(FIFO_DEPTH);

  assign write_data    = is_data & pair_valid & ~fifo_full;
  assign write_marker  = is_control & ~at_crc & is_frame_start & ~fifo_full;
  assign drop_pair     = is_control & pair_valid;
  assign crc_event     = is_control & at_crc & (crc != data_q);
  assign framing_event = (is_data & pair_valid & fifo_full)
                       | (is_control & ~at_crc & (inside_line | pair_valid | ~is_frame_start | fifo_full));

  // Only the odd word of a line cut by a control word had its credit spent in vain
  assign refund = drop_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      crc        <= 16'hFFFF;
      pair_valid <= 1'b0;
      pair_word  <= '0;
    end else begin
      if (is_data) begin
        crc <= crc_word(crc, data_q);
        if (word_count != 10'(COUNT_LIMIT)) begin
          word_count <= word_count + 10'd1;
        end
        pair_valid <= ~pair_valid;
        pair_word  <= data_q;
      end else if (is_control) begin
        crc        <= 16'hFFFF;
        word_count <= '0;
        pair_valid <= 1'b0;
      end
    end
  end

  // FIFO write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_entry <= '0;
    end else begin
      fifo_write <= write_data | write_marker;
      if (write_data) begin
        fifo_entry <= '{marker: 1'b0, word1: data_q, word0: pair_word};
      end else if (write_marker) begin
        fifo_entry <= '{marker: 1'b1, word1: 16'h0000, word0: 16'h0000};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  logic [6:0] grant_seen;
  logic [6:0] grant_new;
  logic [7:0] credits_owed;
  logic       refund_q;
  logic       credit_now;

  assign grant_new  = grant_count - grant_seen;
  assign credit_now = (credits_owed != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_seen   <= '0;
      credits_owed <= '0;
      refund_q     <= 1'b0;
      link_credit  <= 1'b0;
    end else begin
      grant_seen   <= grant_count;
      refund_q     <= refund;
      link_credit  <= credit_now;
      credits_owed <= credits_owed + {grant_new, 1'b0} + {7'b0, refund_q} - {7'b0, credit_now};
    end
  end

  // --------------------------------------------------------------------------
  // Error events to the core
  // --------------------------------------------------------------------------

  link_rx_event u_crc_event (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (crc_event),
    .toggle   (crc_error_toggle)
  );

  link_rx_event u_framing_event (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (framing_event),
    .toggle   (framing_error_toggle)
  );

  // FIFO never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fifo_write && fifo_count >= 6'(FIFO_DEPTH)));
    end
  end

endmodule
