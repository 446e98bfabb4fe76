// ----------------------------------------------------------------------------
// dimming.sv   Zone histogram and 99th-percentile backlight levels
// ----------------------------------------------------------------------------

module dimming
  import tcon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_active,

  input  logic         px_valid,
  input  logic [23:0]  px_data,
  input  logic [8:0]   px_x,
  input  logic [7:0]   px_y,

  input  logic         frame_accept,
  input  logic         frame_done,
  output logic         busy,
  output logic         hist_valid,
  output logic [127:0] level_flat,

  input  logic         rd_req,
  input  logic [8:0]   rd_index,
  output logic         rd_ack,
  output logic [15:0]  rd_data,

  input  bist_bus_t    bist_bus,
  output logic         bist_fail
);

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_DRAIN,
    SCAN_READ,
    SCAN_SETTLE
  } scan_state_t;

  logic        count_half;
  logic        clearing;
  logic [8:0]  clear_addr;
  scan_state_t scan_state;

  assign busy = clearing | (scan_state != SCAN_IDLE);

  // ==========================================================================
  // Histogram memory: reads on port A, writes on port B
  // ==========================================================================

  logic        a_enable;
  logic [8:0]  a_addr;
  logic [31:0] a_rdata;
  logic        b_active;
  logic        b_conflict;
  logic [8:0]  b_addr;
  logic [31:0] b_wdata;
  logic [31:0] b_wmask;
  logic [31:0] b_rdata;

  logic        issue_valid;
  logic [8:0]  issue_word;
  logic        readback_issue;
  logic [8:0]  readback_index;
  logic        scan_issue;
  logic [8:0]  scan_word;
  logic        write_valid;
  logic [8:0]  write_word;
  logic [15:0] write_count;

  // Port A: pixel reads first, then readback, then the scan. A pixel read of
  // the word that port B writes in the same cycle is left out, because the
  // macro does not resolve it and the count is forwarded anyway.
  assign a_enable = ~bist_active & ((issue_valid & ~b_conflict) | readback_issue | scan_issue);
  assign a_addr   = issue_valid ? issue_word : (readback_issue ? readback_index : scan_word);

  // Port B: clear, or the counting write
  assign b_active   = clearing | write_valid;
  assign b_addr     = clearing ? clear_addr : write_word;
  assign b_conflict = b_active & (b_addr == a_addr);
  assign b_wdata  = clearing ? 32'd0 : {write_count, write_count};
  assign b_wmask  = count_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  tcon_sram_2p #(
    .DEPTH     (512),
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_histogram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_enable  (a_enable),
    .a_write   (1'b0),
    .a_addr    (a_addr),
    .a_wdata   (32'd0),
    .a_wmask   (32'd0),
    .a_rdata   (a_rdata),
    .b_enable  (b_active & ~bist_active),
    .b_write   (1'b1),
    .b_addr    (b_addr),
    .b_wdata   (b_wdata),
    .b_wmask   (b_wmask),
    .b_rdata   (b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Counting
  // ==========================================================================

  // Zone and bin of the incoming pixel
  logic [1:0] zone_row;
  logic [1:0] zone_column;
  logic [4:0] red_bin;
  logic [4:0] green_bin;
  logic [4:0] blue_bin;
  logic [4:0] red_green_bin;
  logic [4:0] pixel_bin;

  assign zone_row    = (px_y >= 8'd180) ? 2'd3 : (px_y >= 8'd120) ? 2'd2 : (px_y >= 8'd60) ? 2'd1 : 2'd0;
  assign zone_column = (px_x >= 9'd300) ? 2'd3 : (px_x >= 9'd200) ? 2'd2 : (px_x >= 9'd100) ? 2'd1 : 2'd0;

  assign red_bin       = px_data[23:19];
  assign green_bin     = px_data[15:11];
  assign blue_bin      = px_data[7:3];
  assign red_green_bin = (red_bin >= green_bin) ? red_bin : green_bin;
  assign pixel_bin     = (red_green_bin >= blue_bin) ? red_green_bin : blue_bin;

  // Read-modify-write stages
  // The read of word W is issued at cycle t and its count is written at t+3.
  // Port B writes in cycles t to t+2 are not in the data that the read
  // returns, so the newest of them to W is forwarded in place of the memory
  // data. A write in cycle t also keeps the read off the macro.
  logic        access_valid;
  logic [8:0]  access_word;
  logic        data_valid;
  logic [8:0]  data_word;
  logic [1:0]  history_valid;
  logic [8:0]  history_word  [2];
  logic [15:0] history_count [2];
  logic [15:0] memory_count;
  logic [15:0] finished_count;
  logic [15:0] current_count;

  assign memory_count   = count_half ? a_rdata[31:16] : a_rdata[15:0];
  assign finished_count = count_half ? a_rdata[15:0] : a_rdata[31:16];

  always_comb begin
    if (write_valid && write_word == data_word) begin
      current_count = write_count;
    end else if (history_valid[0] && history_word[0] == data_word) begin
      current_count = history_count[0];
    end else if (history_valid[1] && history_word[1] == data_word) begin
      current_count = history_count[1];
    end else begin
      current_count = memory_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_word    <= '0;
      access_valid  <= 1'b0;
      access_word   <= '0;
      data_valid    <= 1'b0;
      data_word     <= '0;
      write_valid   <= 1'b0;
      write_word    <= '0;
      write_count   <= '0;
      history_valid <= '0;
      history_word  <= '{default: '0};
      history_count <= '{default: '0};
    end else begin
      issue_valid      <= px_valid & ~bist_active;
      issue_word       <= {zone_row, zone_column, pixel_bin};
      access_valid     <= issue_valid & ~bist_active;
      access_word      <= issue_word;
      data_valid       <= access_valid;
      data_word        <= access_word;
      write_valid      <= data_valid;
      write_word       <= data_word;
      write_count      <= current_count + 16'd1;
      history_valid[0] <= write_valid;
      history_word[0]  <= write_word;
      history_count[0] <= write_count;
      history_valid[1] <= history_valid[0];
      history_word[1]  <= history_word[0];
      history_count[1] <= history_count[0];
      assert (!(px_valid && busy))
        else $error("dimming: pixel while clear or scan is running");
      assert (!(a_enable && b_active && !bist_active && a_addr == b_addr))
        else $error("dimming: port A reads word %0d while port B writes it", a_addr);
    end
  end

  // ==========================================================================
  // Clear of the counting half
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
    end else begin
      if (bist_active) begin
        clearing <= 1'b0;
      end else if (frame_accept && !busy) begin
        clearing   <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clearing <= 1'b0;
        end
      end
      assert (!(frame_accept && busy))
        else $error("dimming: frame accepted while busy");
    end
  end

  // ==========================================================================
  // Readback of the finished half
  // ==========================================================================

  logic readback_pending;
  logic readback_access;
  logic readback_data;

  // Issued only when port A is free and port B is not writing the same word,
  // because the macro does not resolve a read and a write of one word
  assign readback_issue = readback_pending & ~bist_active & ~issue_valid & ~(b_active & (b_addr == readback_index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_pending <= 1'b0;
      readback_index   <= '0;
      readback_access  <= 1'b0;
      readback_data    <= 1'b0;
      rd_ack           <= 1'b0;
      rd_data          <= '0;
    end else begin
      readback_access <= readback_issue;
      readback_data   <= readback_access;
      rd_ack          <= 1'b0;

      if (rd_req) begin
        readback_pending <= 1'b1;
        readback_index   <= rd_index;
      end else if (readback_issue) begin
        readback_pending <= 1'b0;
      end else if (readback_pending && bist_active) begin
        readback_pending <= 1'b0;
        rd_ack           <= 1'b1;
        rd_data          <= '0;
      end

      if (readback_data) begin
        rd_ack  <= 1'b1;
        rd_data <= finished_count;
      end
    end
  end

  // ==========================================================================
  // Percentile scan
  // ==========================================================================

  // Each zone takes two passes over its 32 bins: the first sums the total,
  // the second finds the smallest bin with 100*cumsum >= 99*total.
  logic [3:0]  scan_zone;
  logic        scan_pass;
  logic [4:0]  scan_bin;
  logic        scan_access_valid;
  logic [4:0]  scan_access_bin;
  logic        scan_data_valid;
  logic [4:0]  scan_data_bin;
  logic        scan_count_valid;
  logic [4:0]  scan_count_bin;
  logic [15:0] scan_count;
  logic        cumulative_valid;
  logic [4:0]  cumulative_bin;
  logic [20:0] cumulative;
  logic [20:0] total;
  logic        scaled_valid;
  logic [4:0]  scaled_bin;
  logic [27:0] scaled;
  logic [27:0] threshold;
  logic        found;
  logic [4:0]  found_bin;
  logic        scan_in_flight;
  logic        counting_in_flight;
  logic        scan_restart;
  logic        pass_end;
  logic [7:0]  level [16];

  // Port B is idle for the whole scan: the scan starts after the last count
  // is written, and no clear starts while busy.
  assign scan_word  = {scan_zone, scan_bin};
  assign scan_issue = (scan_state == SCAN_READ) & ~bist_active & ~issue_valid & ~readback_issue;

  assign scan_restart = (scan_state == SCAN_IDLE) | (scan_state == SCAN_DRAIN);
  assign pass_end     = (scan_state == SCAN_SETTLE) & ~scan_in_flight;

  assign scan_in_flight     = scan_access_valid | scan_data_valid | scan_count_valid | cumulative_valid | scaled_valid;
  assign counting_in_flight = px_valid | issue_valid | access_valid | data_valid | write_valid |
                              readback_access | readback_data;

  // Scan sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_zone  <= '0;
      scan_pass  <= 1'b0;
      scan_bin   <= '0;
      count_half <= 1'b0;
      hist_valid <= 1'b0;
      threshold  <= '0;
      level      <= '{default: '0};
    end else if (bist_active) begin
      scan_state <= SCAN_IDLE;
      hist_valid <= 1'b0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (frame_done && !busy) begin
            scan_state <= SCAN_DRAIN;
          end
        end
        SCAN_DRAIN: begin
          if (!counting_in_flight) begin
            count_half <= ~count_half;
            hist_valid <= 1'b1;
            scan_state <= SCAN_READ;
            scan_zone  <= '0;
            scan_pass  <= 1'b0;
            scan_bin   <= '0;
          end
        end
        SCAN_READ: begin
          if (scan_issue) begin
            scan_bin <= scan_bin + 5'd1;
            if (scan_bin == 5'd31) begin
              scan_state <= SCAN_SETTLE;
            end
          end
        end
        default: begin
          if (pass_end) begin
            scan_state <= SCAN_READ;
            scan_pass  <= ~scan_pass;
            if (!scan_pass) begin
              threshold <= total * 28'd99;
            end else begin
              level[scan_zone] <= (total == '0) ? 8'd0 : {found_bin, 3'b111};
              scan_zone        <= scan_zone + 4'd1;
              if (scan_zone == 4'd15) begin
                scan_state <= SCAN_IDLE;
              end
            end
          end
        end
      endcase
      assert (!(frame_done && busy))
        else $error("dimming: frame done while busy");
    end
  end

  // Scan data path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_access_valid <= 1'b0;
      scan_access_bin   <= '0;
      scan_data_valid   <= 1'b0;
      scan_data_bin     <= '0;
      scan_count_valid  <= 1'b0;
      scan_count_bin    <= '0;
      scan_count        <= '0;
      cumulative_valid  <= 1'b0;
      cumulative_bin    <= '0;
      cumulative        <= '0;
      total             <= '0;
      scaled_valid      <= 1'b0;
      scaled_bin        <= '0;
      scaled            <= '0;
      found             <= 1'b0;
      found_bin         <= '0;
    end else begin
      scan_access_valid <= scan_issue;
      scan_access_bin   <= scan_bin;
      scan_data_valid   <= scan_access_valid;
      scan_data_bin     <= scan_access_bin;
      scan_count_valid  <= scan_data_valid;
      scan_count_bin    <= scan_data_bin;
      scan_count        <= finished_count;

      // Sums, restarted for each pass
      cumulative_valid <= scan_count_valid & scan_pass;
      cumulative_bin   <= scan_count_bin;
      if (scan_restart || (pass_end && scan_pass)) begin
        total <= '0;
      end else if (scan_count_valid && !scan_pass) begin
        total <= total + 21'(scan_count);
      end
      if (scan_restart || pass_end) begin
        cumulative <= '0;
      end else if (scan_count_valid && scan_pass) begin
        cumulative <= cumulative + 21'(scan_count);
      end

      // Percentile test
      scaled_valid <= cumulative_valid;
      scaled_bin   <= cumulative_bin;
      scaled       <= 28'(cumulative) * 28'd100;
      if (scan_restart || pass_end) begin
        found <= 1'b0;
      end else if (scaled_valid && !found && scaled >= threshold) begin
        found     <= 1'b1;
        found_bin <= scaled_bin;
      end
    end
  end

  // Levels
  for (genvar z = 0; z < 16; z++) begin : g_level
    assign level_flat[8*z +: 8] = level[z];
  end

endmodule
