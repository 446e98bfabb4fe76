// ----------------------------------------------------------------------------
// link_fifo.sv   Link-to-core flop FIFO with Gray pointers and grants
// ----------------------------------------------------------------------------

module link_fifo
  import tcon_pkg::*;
(
  // Link side
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        wr_en,
  input  fifo_entry_t wr_entry,
  output logic [5:0]  wr_count,
  output logic [6:0]  grant_count,
  input  logic        crc_error_toggle,
  input  logic        framing_error_toggle,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        head_valid,
  output fifo_entry_t head_entry,
  input  logic        pop,
  input  logic        grant,
  output logic        grant_room,
  output logic [6:0]  grant_outstanding,
  output logic        crc_error_pulse,
  output logic        framing_error_pulse
);

  localparam int PTR_BITS = $clog2(FIFO_DEPTH) + 1;

  // Gray code on 7 bits, for the 6-bit pointers and the grant counter
  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Storage and write pointer, link side
  // --------------------------------------------------------------------------

  fifo_entry_t         storage [FIFO_DEPTH];
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS-1:0] write_pointer_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_next;
  logic [PTR_BITS-1:0] read_gray_link;
  logic [PTR_BITS-1:0] read_pointer_link;
  logic [6:0]          grant_gray_link;

  assign write_pointer_next = write_pointer + PTR_BITS'(wr_en);
  assign write_gray_next    = PTR_BITS'(to_gray(7'(write_pointer_next)));

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (wr_en) begin
      storage[write_pointer[PTR_BITS-2:0]] <= wr_entry;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_link <= '0;
      grant_count       <= '0;
    end else begin
      write_pointer     <= write_pointer_next;
      write_gray        <= write_gray_next;
      read_pointer_link <= PTR_BITS'(from_gray(7'(read_gray_link)));
      grant_count       <= from_gray(grant_gray_link);
      assert ($countones(write_gray_next ^ write_gray) <= 1);
      assert (!(wr_en && wr_count == 6'(FIFO_DEPTH)));
    end
  end

  assign wr_count = write_pointer - read_pointer_link;

  // Core-to-link crossings
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_sync
    tcon_sync u_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_link[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_grant_sync
    tcon_sync u_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (grant_gray[i]),
      .q     (grant_gray_link[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read pointer, grant counter and error events, core side
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] read_pointer;
  logic [PTR_BITS-1:0] read_pointer_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_next;
  logic [PTR_BITS-1:0] write_gray_core;
  logic [6:0]          grant_value;
  logic [6:0]          grant_value_step;
  logic [6:0]          grant_gray;
  logic [6:0]          grant_gray_next;
  logic [6:0]          outstanding;
  logic                pop_data;
  logic                crc_toggle_core;
  logic                framing_toggle_core;
  logic                crc_toggle_seen;
  logic                framing_toggle_seen;

  // Increments come from registers, and the late pop and grant only select
  assign read_pointer_next = pop ? read_pointer + PTR_BITS'(1) : read_pointer;
  assign read_gray_next    = PTR_BITS'(to_gray(7'(read_pointer_next)));
  assign grant_value_step  = grant_value + 7'd1;
  assign grant_gray_next   = grant ? to_gray(grant_value_step) : grant_gray;
  assign pop_data          = pop & ~head_entry.marker;

  // Head valid is kept as a register equal to the pointer compare, with
  // both outcomes of the pop computed ahead
  logic [PTR_BITS-1:0] write_pointer_core_next;
  logic                head_valid_next;
  logic [PTR_BITS-2:0] head_slot_next;

  assign write_pointer_core_next = PTR_BITS'(from_gray(7'(write_gray_core)));
  assign head_valid_next         = pop ? (write_pointer_core_next != read_pointer + PTR_BITS'(1))
                                       : (write_pointer_core_next != read_pointer);

  // Head register. A slot is loaded only once the synchronized write pointer
  // shows it written, so the register never samples a slot being written,
  // and the pop decision starts from a register. The slot after the head is
  // kept as a register of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      head_slot_next <= (PTR_BITS-1)'(1);
      head_entry     <= '0;
    end else begin
      head_valid <= head_valid_next;
      if (pop) begin
        head_slot_next <= head_slot_next + (PTR_BITS-1)'(1);
      end
      if (head_valid_next && pop) begin
        head_entry <= storage[head_slot_next];
      end else if (head_valid_next && !head_valid) begin
        head_entry <= storage[read_pointer[PTR_BITS-2:0]];
      end
    end
  end

  // Grants are counted against popped data entries only, because the one
  // marker entry that may wait in the FIFO is sent without credit.
  assign grant_outstanding = outstanding;
  assign grant_room        = outstanding[6] | (outstanding < 7'(FIFO_DATA_ENTRIES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer        <= '0;
      read_gray           <= '0;
      grant_value         <= '0;
      grant_gray          <= '0;
      outstanding         <= '0;
      crc_toggle_seen     <= 1'b0;
      framing_toggle_seen <= 1'b0;
      crc_error_pulse     <= 1'b0;
      framing_error_pulse <= 1'b0;
    end else begin
      read_pointer        <= read_pointer_next;
      read_gray           <= read_gray_next;
      grant_gray          <= grant_gray_next;
      if (grant) begin
        grant_value <= grant_value_step;
      end
      if (grant && !pop_data) begin
        outstanding <= outstanding + 7'd1;
      end else if (pop_data && !grant) begin
        outstanding <= outstanding - 7'd1;
      end
      crc_toggle_seen     <= crc_toggle_core;
      framing_toggle_seen <= framing_toggle_core;
      crc_error_pulse     <= crc_toggle_core ^ crc_toggle_seen;
      framing_error_pulse <= framing_toggle_core ^ framing_toggle_seen;
      assert ($countones(read_gray_next ^ read_gray) <= 1);
      assert ($countones(grant_gray_next ^ grant_gray) <= 1);
      assert (!(pop && !head_valid));
    end
  end

  // Link-to-core crossings
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_sync
    tcon_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  tcon_sync u_crc_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (crc_error_toggle),
    .q     (crc_toggle_core)
  );

  tcon_sync u_framing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (framing_error_toggle),
    .q     (framing_toggle_core)
  );

endmodule
