// ----------------------------------------------------------------------------
// link_rx_event.sv   Error event toggle with a hold-off for the core
// ----------------------------------------------------------------------------

module link_rx_event (
  input  logic clk,
  input  logic rst_n,
  input  logic event_in,
  output logic toggle
);

  // Toggles are spaced by 4 link cycles, so that the slower core clock
  // sees every level; events inside the hold-off are merged.
  logic [1:0] hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      hold   <= '0;
    end else begin
      if (hold != '0) begin
        hold <= hold - 2'd1;
      end else if (event_in) begin
        toggle <= ~toggle;
        hold   <= 2'd3;
      end
    end
  end

endmodule
