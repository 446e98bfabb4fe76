// ----------------------------------------------------------------------------
// panel.sv   Line buffer, panel timing and panel output registers
// ----------------------------------------------------------------------------

module panel
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        pnl_out_clk,
  input  logic [3:0]  pixel_phase,

  input  logic [8:0]  vtotal,
  input  logic [7:0]  vactive,
  output logic [7:0]  frame_vactive,

  input  logic        link_frame,
  input  logic        display_black,

  input  logic        link_wr_valid,
  input  logic [9:0]  link_wr_addr,
  input  logic [23:0] link_wr_data,
  input  logic        scan_wr_valid,
  input  logic [9:0]  scan_wr_addr,
  input  logic [23:0] scan_wr_data,

  output logic        vblank_start,
  output logic        vblank_line,
  output logic        line_read_done,
  output logic        line_written,
  output logic        underrun,

  output logic [23:0] pnl_data,
  output logic        pnl_hs,
  output logic        pnl_vs,
  output logic        pnl_de,

  input  bist_bus_t   bist_bus,
  output logic        bist_fail
);

  localparam int H_SYNC_START = 410;
  localparam int H_SYNC_END   = 430;

  // --------------------------------------------------------------------------
  // Timing generator
  // --------------------------------------------------------------------------

  logic       timing_loaded;
  logic [8:0] h;
  logic [8:0] v;
  logic [8:0] vtotal_frame;
  logic [7:0] vactive_frame;
  logic       blanking;
  logic       slot_start;
  logic       slot_end;
  logic       line_last;
  logic       frame_last;
  logic       active;

  assign slot_start = timing_loaded & (pixel_phase == 4'd1);
  assign slot_end   = timing_loaded & (pixel_phase == 4'd11);
  assign line_last  = (h == 9'(H_TOTAL - 1));
  assign frame_last = (v + 9'd1 >= vtotal_frame);
  assign blanking   = (v >= {1'b0, vactive_frame});
  assign active     = (h < 9'(H_ACTIVE)) & ~blanking;

  assign vblank_start = slot_start & (h == '0) & (v == {1'b0, vactive_frame});
  assign vblank_line  = timing_loaded & (v == {1'b0, vactive_frame});


  // VTOTAL and VACTIVE take effect at line 0. In blanking, frame control
  // sees the register that line 0 will take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_vactive <= 8'(V_ACTIVE_RESET);
    end else begin
      frame_vactive <= blanking ? vactive : vactive_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_loaded <= 1'b0;
      h             <= '0;
      v             <= '0;
      vtotal_frame  <= 9'(V_TOTAL_RESET);
      vactive_frame <= 8'(V_ACTIVE_RESET);
    end else begin
      if (!timing_loaded) begin
        timing_loaded <= 1'b1;
        v             <= {1'b0, vactive};
        vtotal_frame  <= vtotal;
        vactive_frame <= vactive;
      end else if (slot_end) begin
        h <= line_last ? 9'd0 : h + 9'd1;
        if (line_last) begin
          if (frame_last) begin
            v             <= '0;
            vtotal_frame  <= vtotal;
            vactive_frame <= vactive;
          end else begin
            v <= v + 9'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  logic        read_enable;
  logic [9:0]  read_addr;
  logic        write_enable;
  logic [9:0]  write_addr;
  logic [23:0] write_data;
  logic [31:0] read_data;
  logic [1:0]  half_complete;
  logic        underrun_black;
  logic        read_first;
  logic        read_last;

  // Read in phase 8, data captured in phase 9 and launched at phase 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr   <= '0;
    end else begin
      read_enable <= timing_loaded & (pixel_phase == 4'd7) & active;
      read_addr   <= {v[0], h};
    end
  end

  assign write_enable = (link_wr_valid | scan_wr_valid) & ~bist_active;
  assign write_addr   = link_wr_valid ? link_wr_addr : scan_wr_addr;
  assign write_data   = link_wr_valid ? link_wr_data : scan_wr_data;

  tcon_sram_2p #(
    .DEPTH     (1024),
    .WIDTH     (32),
    .ADDR_BITS (10)
  ) u_line_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_enable  (write_enable),
    .a_write   (1'b1),
    .a_addr    (write_addr),
    .a_wdata   ({8'h00, write_data}),
    .a_wmask   ({32{1'b1}}),
    .a_rdata   (),
    .b_enable  (read_enable & ~bist_active),
    .b_write   (1'b0),
    .b_addr    (read_addr),
    .b_wdata   ('0),
    .b_wmask   ('0),
    .b_rdata   (read_data),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Half flags and underrun
  // --------------------------------------------------------------------------

  assign read_first = read_enable & (read_addr[8:0] == 9'd0);
  assign read_last  = read_enable & (read_addr[8:0] == 9'(H_ACTIVE - 1));
  assign underrun   = read_first & link_frame & ~display_black & ~underrun_black
                    & ~bist_active & ~half_complete[read_addr[9]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_complete  <= '0;
      underrun_black <= 1'b0;
      line_written   <= 1'b0;
      line_read_done <= 1'b0;
    end else begin
      line_written   <= write_enable & (write_addr[8:0] == 9'(H_ACTIVE - 1));
      line_read_done <= read_last;
      if (bist_active) begin
        half_complete <= '0;
      end else begin
        if (write_enable && write_addr[8:0] == 9'(H_ACTIVE - 1)) begin
          half_complete[write_addr[9]] <= 1'b1;
        end
        if (read_last) begin
          half_complete[read_addr[9]] <= 1'b0;
        end
      end
      if (vblank_start) begin
        underrun_black <= 1'b0;
      end else if (underrun) begin
        underrun_black <= 1'b1;
      end
      assert (!(link_wr_valid && scan_wr_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic [23:0] launch_data;
  logic        launch_hs;
  logic        launch_vs;
  logic        launch_de;
  logic        black;

  assign black = display_black | underrun_black | bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_data <= '0;
      launch_hs   <= 1'b0;
      launch_vs   <= 1'b0;
      launch_de   <= 1'b0;
    end else if (slot_end) begin
      launch_data <= (active && !black) ? read_data[23:0] : 24'h000000;
      launch_hs   <= (h >= 9'(H_SYNC_START)) & (h < 9'(H_SYNC_END));
      launch_vs   <= (v >= {1'b0, vactive_frame} + 9'd2) & (v < {1'b0, vactive_frame} + 9'd4);
      launch_de   <= active;
    end
  end

  // The launch registers change 6 core cycles before this clock rises
  always_ff @(posedge pnl_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      pnl_data <= '0;
      pnl_hs   <= 1'b0;
      pnl_vs   <= 1'b0;
      pnl_de   <= 1'b0;
    end else begin
      pnl_data <= launch_data;
      pnl_hs   <= launch_hs;
      pnl_vs   <= launch_vs;
      pnl_de   <= launch_de;
    end
  end

endmodule
