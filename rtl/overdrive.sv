// ----------------------------------------------------------------------------
// overdrive.sv   Overdrive tables with bilinear interpolation per colour
// ----------------------------------------------------------------------------

module overdrive
  import tcon_pkg::*;
#(
  parameter int TAG_BITS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_active,

  input  logic                px_valid,
  input  logic [23:0]         px_cur,
  input  logic [23:0]         px_prev,
  input  logic [6:0]          px_bound,
  input  logic                px_od_on,
  input  logic                px_bypass_en,
  input  logic [TAG_BITS-1:0] px_tag,
  input  logic                od_set,

  output logic                out_valid,
  output logic [23:0]         out_pixel,
  output logic [TAG_BITS-1:0] out_tag,

  input  logic                tbl_wr_req,
  input  logic [1:0]          tbl_wr_color,
  input  logic [7:0]          tbl_wr_cell,
  input  logic                tbl_wr_high,
  input  logic [15:0]         tbl_wr_data,
  output logic                tbl_wr_ack,

  input  bist_bus_t           bist_bus,
  output logic [2:0]          bist_fail
);

  // ==========================================================================
  // Table write request
  // ==========================================================================

  logic        table_pending;
  logic [1:0]  table_color;
  logic [7:0]  table_cell;
  logic        table_high;
  logic [15:0] table_data;
  logic        table_done;
  logic        table_write;
  logic        pixel_read;

  // Tables are read only for pixels that are overdriven
  assign pixel_read = px_valid & px_od_on & ~bist_active;

  // A write takes the first cycle without a pixel read. Colour 3 selects no
  // table and a write during BIST is held off the macro, so both are dropped.
  assign table_done  = table_pending & ~pixel_read;
  assign table_write = table_done & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_color   <= '0;
      table_cell    <= '0;
      table_high    <= 1'b0;
      table_data    <= '0;
      tbl_wr_ack    <= 1'b0;
    end else begin
      tbl_wr_ack <= table_done;
      if (table_done) begin
        table_pending <= 1'b0;
      end
      if (tbl_wr_req) begin
        table_pending <= 1'b1;
        table_color   <= tbl_wr_color;
        table_cell    <= tbl_wr_cell;
        table_high    <= tbl_wr_high;
        table_data    <= tbl_wr_data;
      end
      assert (!(tbl_wr_req && table_pending && !table_done))
        else $error("overdrive: table write request while one is pending");
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [31:0] table_wmask;
  logic [31:0] table_rdata [3];

  assign table_wmask = table_high ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // Table c serves channel bits [8c+7:8c], so it holds colour 2-c (red is colour 0 on SPI and in the fail map)
  for (genvar c = 0; c < 3; c++) begin : g_table
    logic       write;
    logic       enable;
    logic [8:0] addr;

    assign write  = table_write & (table_color == 2'(2 - c));
    assign enable = pixel_read | write;
    assign addr   = pixel_read ? {od_set, px_cur[8*c+7 -: 4], px_prev[8*c+7 -: 4]} : {~od_set, table_cell};

    tcon_sram_1p #(
      .DEPTH     (512),
      .WIDTH     (32),
      .ADDR_BITS (9)
    ) u_table (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (enable),
      .write     (write),
      .addr      (addr),
      .wdata     ({table_data, table_data}),
      .wmask     (table_wmask),
      .rdata     (table_rdata[c]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[2 - c])
    );
  end

  // ==========================================================================
  // Pixel pipeline
  // ==========================================================================

  // Input register, in the cycle of the macro access
  logic                in_valid;
  logic [TAG_BITS-1:0] in_tag;
  logic [23:0]         in_cur;
  logic [23:0]         in_prev;
  logic [6:0]          in_bound;
  logic                in_od_on;
  logic                in_bypass_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_tag       <= '0;
      in_cur       <= '0;
      in_prev      <= '0;
      in_bound     <= '0;
      in_od_on     <= 1'b0;
      in_bypass_en <= 1'b0;
    end else begin
      in_valid     <= px_valid;
      in_tag       <= px_tag;
      in_cur       <= px_cur;
      in_prev      <= px_prev;
      in_bound     <= px_bound;
      in_od_on     <= px_od_on;
      in_bypass_en <= px_bypass_en;
    end
  end

  // Bypass decision per channel
  logic [2:0] keep_cur;

  for (genvar c = 0; c < 3; c++) begin : g_bypass
    logic [7:0] cur;
    logic [7:0] prev;
    logic [7:0] distance;

    assign cur      = in_cur[8*c +: 8];
    assign prev     = in_prev[8*c +: 8];
    assign distance = (cur >= prev) ? (cur - prev) : (prev - cur);
    assign keep_cur[c] = ~in_od_on | (in_bypass_en & ({1'b0, distance} <= {2'b00, in_bound}));
  end

  // Aligned with the table data in the capture registers
  logic                mid_valid;
  logic [TAG_BITS-1:0] mid_tag;
  logic [23:0]         mid_cur;
  logic [11:0]         mid_fy;
  logic [2:0]          mid_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_tag   <= '0;
      mid_cur   <= '0;
      mid_fy    <= '0;
      mid_keep  <= '0;
    end else begin
      mid_valid <= in_valid;
      mid_tag   <= in_tag;
      mid_cur   <= in_cur;
      mid_fy    <= {in_prev[19:16], in_prev[11:8], in_prev[3:0]};
      mid_keep  <= keep_cur;
    end
  end

  // Interpolation along cur: left = 16*c00 + fx*(c10 - c00), right likewise
  logic [11:0] left_value  [3];
  logic [11:0] right_value [3];

  for (genvar c = 0; c < 3; c++) begin : g_blend_x
    logic        [7:0]  c00;
    logic        [7:0]  c01;
    logic        [7:0]  c10;
    logic        [7:0]  c11;
    logic        [4:0]  fx;
    logic signed [9:0]  left_step;
    logic signed [9:0]  right_step;
    logic signed [14:0] left_sum;
    logic signed [14:0] right_sum;

    assign c00 = table_rdata[c][7:0];
    assign c01 = table_rdata[c][15:8];
    assign c10 = table_rdata[c][23:16];
    assign c11 = table_rdata[c][31:24];
    assign fx  = {1'b0, mid_cur[8*c +: 4]};

    assign left_step  = $signed({2'b00, c10}) - $signed({2'b00, c00});
    assign right_step = $signed({2'b00, c11}) - $signed({2'b00, c01});
    assign left_sum   = $signed({3'b000, c00, 4'b0000}) + left_step * $signed(fx);
    assign right_sum  = $signed({3'b000, c01, 4'b0000}) + right_step * $signed(fx);

    assign left_value[c]  = left_sum[11:0];
    assign right_value[c] = right_sum[11:0];
  end

  logic                blend_valid;
  logic [TAG_BITS-1:0] blend_tag;
  logic [23:0]         blend_cur;
  logic [11:0]         blend_fy;
  logic [2:0]          blend_keep;
  logic [11:0]         blend_left  [3];
  logic [11:0]         blend_right [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      blend_tag   <= '0;
      blend_cur   <= '0;
      blend_fy    <= '0;
      blend_keep  <= '0;
      blend_left  <= '{default: '0};
      blend_right <= '{default: '0};
    end else begin
      blend_valid <= mid_valid;
      blend_tag   <= mid_tag;
      blend_cur   <= mid_cur;
      blend_fy    <= mid_fy;
      blend_keep  <= mid_keep;
      blend_left  <= left_value;
      blend_right <= right_value;
    end
  end

  // Interpolation along prev and rounding: (16*left + fy*(right - left) + 128) >> 8
  logic [23:0] result;

  for (genvar c = 0; c < 3; c++) begin : g_blend_y
    logic        [4:0]  fy;
    logic signed [12:0] step;
    logic signed [17:0] sum;

    assign fy   = {1'b0, blend_fy[4*c +: 4]};
    assign step = $signed({1'b0, blend_right[c]}) - $signed({1'b0, blend_left[c]});
    assign sum  = $signed({2'b00, blend_left[c], 4'b0000}) + step * $signed(fy) + 18'sd128;

    assign result[8*c +: 8] = blend_keep[c] ? blend_cur[8*c +: 8] : sum[15:8];
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
      out_pixel <= '0;
    end else begin
      out_valid <= blend_valid;
      out_tag   <= blend_tag;
      out_pixel <= result;
    end
  end

endmodule
