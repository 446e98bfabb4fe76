// ----------------------------------------------------------------------------
// tcon_spi_master.sv   SPI master for register access
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcon_spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // Bus timing in ns, with MOSI changed 20 ns after a rising edge, inside the 45 ns budget
  localparam real HALF_PERIOD = 50.0;
  localparam real MOSI_DELAY  = 20.0;
  localparam real CS_GAP      = 200.0;

  bit busy = 0;
  int transfers = 0;
  int miso_violations = 0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // MISO must be 0 outside the data clocks of a read
  task automatic check_idle_miso(int edge_number);
    if (spi_miso !== 1'b0) begin
      miso_violations++;
      if (miso_violations <= 5)
        $display("ERROR spi: miso %b before rising edge %0d outside the data phase", spi_miso, edge_number);
    end
  endtask

  task automatic transfer(input bit read, input logic [14:0] address, input logic [15:0] write_data,
                          output logic [15:0] read_data);
    logic [39:0] bits;
    int          clocks;

    while (busy)
      #100;
    busy = 1;
    clocks    = read ? 40 : 32;
    bits      = read ? {1'b1, address, 24'h0} : {1'b0, address, write_data, 8'h0};
    read_data = '0;

    spi_cs_n = 1'b0;
    spi_mosi = bits[39];
    #(HALF_PERIOD);
    for (int i = 1; i <= clocks; i++) begin
      // Sample just before rising edge i
      if (read && i >= 25)
        read_data = {read_data[14:0], spi_miso};
      else
        check_idle_miso(i);
      spi_sclk = 1'b1;
      #(MOSI_DELAY);
      spi_mosi = (i < clocks) ? bits[39 - i] : 1'b0;
      #(HALF_PERIOD - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(HALF_PERIOD);
    end
    spi_cs_n = 1'b1;
    #(CS_GAP);
    check_idle_miso(0);
    transfers++;
    busy = 0;
  endtask

  task automatic write(input logic [14:0] address, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b0, address, data, unused);
  endtask

  task automatic read(input logic [14:0] address, output logic [15:0] data);
    transfer(1'b1, address, 16'h0, data);
  endtask

endmodule
