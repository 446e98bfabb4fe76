// ----------------------------------------------------------------------------
// frame_store.sv   Six interleaved frame-store banks with read select
// ----------------------------------------------------------------------------

module frame_store
  import tcon_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            bist_active,

  input  logic            wr_en,
  input  logic [2:0]      wr_bank,
  input  logic [10:0]     wr_addr,
  input  logic [63:0]     wr_word,

  input  logic            rd_en,
  input  logic [2:0]      rd_bank,
  input  logic [10:0]     rd_addr,
  output logic            rd_valid,
  output logic [63:0]     rd_word,

  input  bist_bus_t       bist_bus,
  output logic [BANKS-1:0] bist_fail
);

  logic             write_request;
  logic             read_request;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [10:0]      bank_addr [BANKS];
  logic [63:0]      bank_rdata [BANKS];

  logic             access_valid;
  logic [2:0]       access_bank;
  logic             capture_valid;
  logic [2:0]       capture_bank;

  // Functional requests, blocked for the whole BIST run
  assign write_request = wr_en & ~bist_active;
  assign read_request  = rd_en & ~bist_active;

  // Bank decode
  // A write and a read of one bank in one cycle cannot happen with the group
  // interleave. If it did, the write is done and the read is not, so that
  // bank's capture register keeps its last read word and rd_word returns it.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign bank_write[k]  = write_request & (wr_bank == 3'(k));
    assign bank_enable[k] = bank_write[k] | (read_request & (rd_bank == 3'(k)));
    assign bank_addr[k]   = bank_write[k] ? wr_addr : rd_addr;

    tcon_sram_1p #(
      .DEPTH     (BANK_WORDS),
      .WIDTH     (64),
      .ADDR_BITS (11)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (bank_enable[k]),
      .write     (bank_write[k]),
      .addr      (bank_addr[k]),
      .wdata     (wr_word),
      .wmask     ({64{1'b1}}),
      .rdata     (bank_rdata[k]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[k])
    );
  end

  // Read tag through macro access and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_bank   <= '0;
      capture_valid <= 1'b0;
      capture_bank  <= '0;
    end else begin
      access_valid  <= read_request & (rd_bank < 3'(BANKS));
      access_bank   <= rd_bank;
      capture_valid <= access_valid;
      capture_bank  <= access_bank;
      assert (!(write_request && read_request && wr_bank == rd_bank))
        else $error("frame_store: write and read of bank %0d in one cycle", wr_bank);
    end
  end

  // Bank select and transport register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_word  <= '0;
    end else begin
      rd_valid <= capture_valid;
      if (capture_valid) begin
        rd_word <= bank_rdata[capture_bank];
      end
    end
  end

endmodule
