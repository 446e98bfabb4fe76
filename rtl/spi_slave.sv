// ----------------------------------------------------------------------------
// spi_slave.sv   SPI framing and register request toggles
// ----------------------------------------------------------------------------

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [15:0] ack_rdata
);

  // Frame, in rising edges of spi_sclk counted from 1 after spi_cs_n falls
  localparam int ADDRESS_CLOCK   = 16;
  localparam int TURNAROUND      = 8;
  localparam int WRITE_CLOCK     = 32;
  localparam int READ_LOAD_CLOCK = ADDRESS_CLOCK + TURNAROUND;

  logic        transfer_rst_n;
  logic        frame_rst_n;
  logic [5:0]  clocks_seen;
  logic [5:0]  clock_now;
  logic [30:0] mosi_shift;
  logic        read_frame;
  logic        write_frame;
  logic        ack_sync;
  logic        ack_done;
  logic [15:0] miso_shift;

  // Transfer state is held clear while spi_cs_n is high, because
  // spi_sclk does not run between transfers.
  assign frame_rst_n = spi_rst_n & ~spi_cs_n;

  // Test mode takes the transfer reset from rst_n alone, so that scan
  // shift and capture do not depend on spi_cs_n.
  tcon_clock_mux u_transfer_reset_bypass (
    .in0    (frame_rst_n),
    .in1    (spi_rst_n),
    .select (test_mode),
    .out    (transfer_rst_n)
  );

  // Clock count
  assign clock_now = clocks_seen + 6'd1;

  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      clocks_seen <= '0;
    end else if (clocks_seen != '1) begin
      clocks_seen <= clock_now;
    end
  end

  // MOSI shift, the first bit of a frame ends up in the top bit
  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      mosi_shift <= '0;
    end else begin
      mosi_shift <= {mosi_shift[29:0], spi_mosi};
    end
  end

  assign read_frame  = mosi_shift[ADDRESS_CLOCK-2];
  assign write_frame = ~mosi_shift[WRITE_CLOCK-2];

  // Requests
  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end else if (clock_now == 6'(ADDRESS_CLOCK) && read_frame) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b0;
      req_addr   <= {mosi_shift[13:0], spi_mosi};
    end else if (clock_now == 6'(WRITE_CLOCK) && write_frame) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b1;
      req_addr   <= mosi_shift[29:15];
      req_wdata  <= {mosi_shift[14:0], spi_mosi};
    end
  end

  // Acknowledge
  tcon_sync u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign ack_done = (ack_sync == req_toggle);

  // Read data, launched on the rising edge and shifted out MSB first.
  // A read that the register file has not answered by the end of the
  // turnaround returns 0.
  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso_shift <= '0;
    end else if (clock_now == 6'(READ_LOAD_CLOCK) && mosi_shift[READ_LOAD_CLOCK-2]) begin
      miso_shift <= ack_done ? ack_rdata : 16'd0;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

endmodule
