// ----------------------------------------------------------------------------
// reg_file.sv   Control and status registers behind the SPI slave
// ----------------------------------------------------------------------------

module reg_file (
  input  logic         clk,
  input  logic         rst_n,

  // SPI requests
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [14:0]  req_addr,
  input  logic [15:0]  req_wdata,
  output logic         ack_toggle,
  output logic [15:0]  ack_rdata,

  // Configuration and commands
  output logic         od_enable,
  output logic         od_bypass,
  output logic [8:0]   vtotal,
  output logic [7:0]   vactive,
  output logic         od_swap,
  output logic         bist_start,
  output logic         link_reset_req,
  output logic         core_reset_req,

  // Status
  input  logic         store_valid,
  input  logic         link_frame,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic         od_set,
  input  logic         hist_valid,
  input  logic         link_in_reset,
  input  logic         core_in_reset,
  input  logic         crc_error_pulse,
  input  logic         framing_error_pulse,
  input  logic         frame_accept_pulse,
  input  logic         abort_pulse,
  input  logic [10:0]  bist_fail_map,
  input  logic [127:0] level_flat,

  // Overdrive table writes
  output logic         tbl_wr_req,
  output logic [1:0]   tbl_wr_color,
  output logic [7:0]   tbl_wr_cell,
  output logic         tbl_wr_high,
  output logic [15:0]  tbl_wr_data,
  input  logic         tbl_wr_ack,

  // Histogram readback
  output logic         rd_req,
  output logic [8:0]   rd_index,
  input  logic         rd_ack,
  input  logic [15:0]  rd_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [14:0] ADDR_ID             = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL        = 15'h0001;
  localparam logic [14:0] ADDR_COMMAND        = 15'h0002;
  localparam logic [14:0] ADDR_STATUS         = 15'h0003;
  localparam logic [14:0] ADDR_VTOTAL         = 15'h0004;
  localparam logic [14:0] ADDR_VACTIVE        = 15'h0005;
  localparam logic [14:0] ADDR_CRC_ERRORS     = 15'h0006;
  localparam logic [14:0] ADDR_FRAMING_ERRORS = 15'h0007;
  localparam logic [14:0] ADDR_FRAME_COUNT    = 15'h0008;
  localparam logic [14:0] ADDR_ABORT_COUNT    = 15'h0009;
  localparam logic [14:0] ADDR_BIST_FAIL      = 15'h000A;
  localparam logic [14:0] ADDR_HIST_INDEX     = 15'h000B;
  localparam logic [14:0] ADDR_HIST_DATA      = 15'h000C;
  localparam logic [14:0] ADDR_REVISION       = 15'h000D;
  localparam logic [10:0] PAGE_PERCENTILE     = 11'h001;
  localparam logic [3:0]  PAGE_TABLE          = 4'b0010;

  localparam logic [15:0] CHIP_ID             = 16'h7C0D;
  localparam logic [8:0]  VTOTAL_RESET        = 9'd268;
  localparam logic [7:0]  VACTIVE_RESET       = 8'd240;
  localparam logic [3:0]  BASE_REVISION       = 4'd1;
  localparam logic [3:0]  METAL_REVISION      = 4'd0;

  // ==========================================================================
  // Request sequencing
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT
  } access_state_t;

  access_state_t access_state;
  logic          req_sync;
  logic          req_seen;
  logic          cmd_write;
  logic [14:0]   cmd_addr;
  logic [15:0]   cmd_wdata;
  logic          core_blocked;
  logic          table_blocked;
  logic          table_hit;
  logic          write_strobe;
  logic          read_strobe;
  logic [15:0]   read_value;

  tcon_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign core_blocked  = core_reset_req | core_in_reset;
  assign table_blocked = core_blocked | bist_busy;
  assign table_hit     = (cmd_addr[14:11] == PAGE_TABLE) && (cmd_addr[10:9] != 2'd3);
  assign write_strobe  = (access_state == EXECUTE) & cmd_write;
  assign read_strobe   = (access_state == EXECUTE) & ~cmd_write;

  // The SPI side holds address and data until its next request, so they
  // are captured once the toggle has passed the synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= IDLE;
      req_seen     <= 1'b0;
      cmd_write    <= 1'b0;
      cmd_addr     <= '0;
      cmd_wdata    <= '0;
      ack_toggle   <= 1'b0;
      ack_rdata    <= '0;
      tbl_wr_req   <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (req_sync != req_seen) begin
            req_seen     <= req_sync;
            cmd_write    <= req_write;
            cmd_addr     <= req_addr;
            cmd_wdata    <= req_wdata;
            access_state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (cmd_write && table_hit && !table_blocked) begin
            tbl_wr_req   <= 1'b1;
            access_state <= TABLE_WAIT;
          end else begin
            ack_toggle   <= req_seen;
            access_state <= IDLE;
          end
          if (!cmd_write) begin
            ack_rdata <= read_value;
          end
        end
        default: begin
          tbl_wr_req <= 1'b0;
          if (tbl_wr_ack) begin
            ack_toggle   <= req_seen;
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Table write fields, held from the request pulse until the ack
  assign tbl_wr_color = cmd_addr[10:9];
  assign tbl_wr_cell  = cmd_addr[8:1];
  assign tbl_wr_high  = cmd_addr[0];
  assign tbl_wr_data  = cmd_wdata;

  // ==========================================================================
  // Configuration and commands
  // ==========================================================================

  logic command_write;
  logic link_reset_start;
  logic core_reset_start;
  logic bist_start_next;
  logic od_swap_next;

  assign command_write    = write_strobe && (cmd_addr == ADDR_COMMAND);
  assign link_reset_start = command_write & cmd_wdata[1];
  assign core_reset_start = command_write & cmd_wdata[2];

  // A core reset in the same write or still running would swallow these
  // pulses in some units and not others, so they are dropped.
  assign od_swap_next    = command_write & cmd_wdata[0] & ~cmd_wdata[2] & ~core_blocked;
  assign bist_start_next = command_write & cmd_wdata[3] & ~cmd_wdata[2] & ~core_blocked & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      od_enable  <= 1'b0;
      od_bypass  <= 1'b1;
      vtotal     <= VTOTAL_RESET;
      vactive    <= VACTIVE_RESET;
      od_swap    <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      od_swap    <= od_swap_next;
      bist_start <= bist_start_next;
      if (write_strobe && cmd_addr == ADDR_CONTROL) begin
        od_enable <= cmd_wdata[0];
        od_bypass <= cmd_wdata[1];
      end else if (bist_start_next) begin
        od_enable <= 1'b0;
      end
      if (write_strobe && cmd_addr == ADDR_VTOTAL) begin
        vtotal <= cmd_wdata[8:0];
      end
      if (write_strobe && cmd_addr == ADDR_VACTIVE) begin
        vactive <= cmd_wdata[7:0];
      end
    end
  end

  reg_file_reset_timer u_link_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (link_reset_start),
    .request (link_reset_req)
  );

  reg_file_reset_timer u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (core_reset_start),
    .request (core_reset_req)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [15:0] crc_errors;
  logic [15:0] framing_errors;
  logic [15:0] frame_count;
  logic [15:0] abort_count;

  reg_file_counter u_crc_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (crc_error_pulse),
    .count     (crc_errors)
  );

  reg_file_counter u_framing_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (framing_error_pulse),
    .count     (framing_errors)
  );

  reg_file_counter u_frame_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (frame_accept_pulse),
    .count     (frame_count)
  );

  reg_file_counter u_abort_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (abort_pulse),
    .count     (abort_count)
  );

  // ==========================================================================
  // Histogram readback
  // ==========================================================================

  logic [8:0]  hist_index;
  logic [15:0] hist_data;
  logic        hist_ready;
  logic        fetch_wanted;
  logic        fetch_outstanding;
  logic        fetch_stale;
  logic        fetch_issue;
  logic        fetch_answer;
  logic        index_write;
  logic        data_advance;

  assign fetch_issue  = fetch_wanted & ~fetch_outstanding & ~core_blocked;
  assign fetch_answer = rd_ack & fetch_outstanding;
  assign index_write  = write_strobe && (cmd_addr == ADDR_HIST_INDEX);
  assign data_advance = read_strobe && (cmd_addr == ADDR_HIST_DATA) && hist_ready;

  // One fetch is outstanding at a time. An index write during a fetch
  // marks its answer stale, and the new index is fetched after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_index        <= '0;
      hist_data         <= '0;
      hist_ready        <= 1'b0;
      fetch_wanted      <= 1'b0;
      fetch_outstanding <= 1'b0;
      fetch_stale       <= 1'b0;
      rd_req            <= 1'b0;
      rd_index          <= '0;
    end else begin
      rd_req <= fetch_issue;

      if (fetch_issue) begin
        rd_index          <= hist_index;
        fetch_outstanding <= 1'b1;
        fetch_wanted      <= 1'b0;
      end

      if (fetch_answer) begin
        fetch_outstanding <= 1'b0;
        fetch_stale       <= 1'b0;
        if (!fetch_stale) begin
          hist_data  <= rd_data;
          hist_ready <= 1'b1;
        end
      end

      if (index_write) begin
        hist_index   <= cmd_wdata[8:0];
        hist_ready   <= 1'b0;
        fetch_wanted <= 1'b1;
        fetch_stale  <= fetch_issue | (fetch_outstanding & ~rd_ack);
      end

      if (data_advance) begin
        hist_index   <= hist_index + 9'd1;
        hist_ready   <= 1'b0;
        fetch_wanted <= 1'b1;
      end

      // The histogram unit forgets a fetch in reset, so it is asked again
      // once the reset ends.
      if (core_blocked) begin
        hist_data         <= '0;
        hist_ready        <= 1'b0;
        fetch_outstanding <= 1'b0;
        fetch_stale       <= 1'b0;
        fetch_wanted      <= fetch_wanted | fetch_outstanding | hist_ready | index_write | data_advance;
      end
    end
  end

  // ==========================================================================
  // Revision
  // ==========================================================================

  // A metal-only change rewires these bits in the layout and raises
  // METAL_REVISION to match, so the RTL stays equal to the netlist.
  logic [3:0] metal_revision;

  tcon_metal_bit #(.VALUE (METAL_REVISION[0])) u_metal_bit0 (
    .out (metal_revision[0])
  );

  tcon_metal_bit #(.VALUE (METAL_REVISION[1])) u_metal_bit1 (
    .out (metal_revision[1])
  );

  tcon_metal_bit #(.VALUE (METAL_REVISION[2])) u_metal_bit2 (
    .out (metal_revision[2])
  );

  tcon_metal_bit #(.VALUE (METAL_REVISION[3])) u_metal_bit3 (
    .out (metal_revision[3])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (cmd_addr[14:4] == PAGE_PERCENTILE) begin
      read_value = {8'd0, level_flat[8*cmd_addr[3:0] +: 8]};
    end else begin
      case (cmd_addr)
        ADDR_ID:             read_value = CHIP_ID;
        ADDR_CONTROL:        read_value = {14'd0, od_bypass, od_enable};
        ADDR_STATUS:         read_value = {6'd0, core_in_reset, link_in_reset, hist_ready, hist_valid, od_set,
                                           bist_pass, bist_done, bist_busy, link_frame, store_valid};
        ADDR_VTOTAL:         read_value = {7'd0, vtotal};
        ADDR_VACTIVE:        read_value = {8'd0, vactive};
        ADDR_CRC_ERRORS:     read_value = crc_errors;
        ADDR_FRAMING_ERRORS: read_value = framing_errors;
        ADDR_FRAME_COUNT:    read_value = frame_count;
        ADDR_ABORT_COUNT:    read_value = abort_count;
        ADDR_BIST_FAIL:      read_value = {5'd0, bist_fail_map};
        ADDR_HIST_INDEX:     read_value = {7'd0, hist_index};
        ADDR_HIST_DATA:      read_value = hist_data;
        ADDR_REVISION:       read_value = {8'd0, BASE_REVISION, metal_revision};
        default:             read_value = '0;
      endcase
    end
  end

endmodule
