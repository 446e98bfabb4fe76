// ----------------------------------------------------------------------------
// tcon_core.sv   Bainbridge-TCON core logic inside the pad ring
// ----------------------------------------------------------------------------

module tcon_core
  import tcon_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        link_clk,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  input  logic        link_ctrl,
  output logic        link_credit,
  output logic        link_rclk,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        pnl_clk,
  output logic [23:0] pnl_data,
  output logic        pnl_hs,
  output logic        pnl_vs,
  output logic        pnl_de
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       link_clk_tree;
  logic       spi_clk_tree;
  logic       pnl_out_clk;
  logic [3:0] pixel_phase;
  logic       reg_rst_n;
  logic       core_rst_n;
  logic       fifo_rst_n;
  logic       link_rst_n;
  logic       link_reset_req;
  logic       core_reset_req;

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .link_clk_in    (link_clk),
    .spi_sclk_in    (spi_sclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .link_reset_req (link_reset_req),
    .core_reset_req (core_reset_req),
    .link_clk       (link_clk_tree),
    .spi_clk        (spi_clk_tree),
    .pnl_clk        (pnl_clk),
    .pnl_out_clk    (pnl_out_clk),
    .link_rclk      (link_rclk),
    .pixel_phase    (pixel_phase),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .fifo_rst_n     (fifo_rst_n),
    .link_rst_n     (link_rst_n)
  );

  // ==========================================================================
  // Link intake
  // ==========================================================================

  logic        fifo_write;
  fifo_entry_t fifo_write_entry;
  logic [5:0]  fifo_count;
  logic [6:0]  grant_count;
  logic        crc_error_toggle;
  logic        framing_error_toggle;
  logic        head_valid;
  fifo_entry_t head_entry;
  logic        pop;
  logic        grant;
  logic        grant_room;
  logic [6:0]  grant_outstanding;
  logic        crc_error_pulse;
  logic        framing_error_pulse;

  link_rx u_link_rx (
    .clk                  (link_clk_tree),
    .rst_n                (link_rst_n),
    .link_data            (link_data),
    .link_valid           (link_valid),
    .link_ctrl            (link_ctrl),
    .fifo_write           (fifo_write),
    .fifo_entry           (fifo_write_entry),
    .fifo_count           (fifo_count),
    .grant_count          (grant_count),
    .link_credit          (link_credit),
    .crc_error_toggle     (crc_error_toggle),
    .framing_error_toggle (framing_error_toggle)
  );

  link_fifo u_link_fifo (
    .link_clk             (link_clk_tree),
    .link_rst_n           (link_rst_n),
    .wr_en                (fifo_write),
    .wr_entry             (fifo_write_entry),
    .wr_count             (fifo_count),
    .grant_count          (grant_count),
    .crc_error_toggle     (crc_error_toggle),
    .framing_error_toggle (framing_error_toggle),
    .clk                  (core_clk),
    .rst_n                (fifo_rst_n),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .pop                  (pop),
    .grant                (grant),
    .grant_room           (grant_room),
    .grant_outstanding    (grant_outstanding),
    .crc_error_pulse      (crc_error_pulse),
    .framing_error_pulse  (framing_error_pulse)
  );

  // ==========================================================================
  // Registers and SPI
  // ==========================================================================

  logic         req_toggle;
  logic         req_write;
  logic [14:0]  req_addr;
  logic [15:0]  req_wdata;
  logic         ack_toggle;
  logic [15:0]  ack_rdata;
  logic         od_enable;
  logic         od_bypass;
  logic [8:0]   vtotal;
  logic [7:0]   vactive;
  logic         od_swap;
  logic         bist_start;
  logic         store_valid;
  logic         link_frame;
  logic         bist_active;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic         od_set;
  logic         hist_valid;
  logic         frame_accept;
  logic         abort_pulse;
  logic [10:0]  bist_fail_map;
  logic [127:0] level_flat;
  logic         tbl_wr_req;
  logic [1:0]   tbl_wr_color;
  logic [7:0]   tbl_wr_cell;
  logic         tbl_wr_high;
  logic [15:0]  tbl_wr_data;
  logic         tbl_wr_ack;
  logic         hist_rd_req;
  logic [8:0]   hist_rd_index;
  logic         hist_rd_ack;
  logic [15:0]  hist_rd_data;

  // The SPI domain is reset by the pad alone, because a synchronizer would
  // swallow the first edges of the first transfer.
  spi_slave u_spi_slave (
    .spi_sclk   (spi_clk_tree),
    .spi_rst_n  (rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  reg_file u_reg_file (
    .clk                 (core_clk),
    .rst_n               (reg_rst_n),
    .req_toggle          (req_toggle),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .od_enable           (od_enable),
    .od_bypass           (od_bypass),
    .vtotal              (vtotal),
    .vactive             (vactive),
    .od_swap             (od_swap),
    .bist_start          (bist_start),
    .link_reset_req      (link_reset_req),
    .core_reset_req      (core_reset_req),
    .store_valid         (store_valid),
    .link_frame          (link_frame),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .od_set              (od_set),
    .hist_valid          (hist_valid),
    .link_in_reset       (~fifo_rst_n),
    .core_in_reset       (~core_rst_n),
    .crc_error_pulse     (crc_error_pulse),
    .framing_error_pulse (framing_error_pulse),
    .frame_accept_pulse  (frame_accept),
    .abort_pulse         (abort_pulse),
    .bist_fail_map       (bist_fail_map),
    .level_flat          (level_flat),
    .tbl_wr_req          (tbl_wr_req),
    .tbl_wr_color        (tbl_wr_color),
    .tbl_wr_cell         (tbl_wr_cell),
    .tbl_wr_high         (tbl_wr_high),
    .tbl_wr_data         (tbl_wr_data),
    .tbl_wr_ack          (tbl_wr_ack),
    .rd_req              (hist_rd_req),
    .rd_index            (hist_rd_index),
    .rd_ack              (hist_rd_ack),
    .rd_data             (hist_rd_data)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  bist_bus_t         bist_bus;
  logic [BANKS-1:0]  bank_fail;
  logic [2:0]        table_fail;
  logic              hist_fail;
  logic              line_fail;

  mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .fail        ({line_fail, hist_fail, table_fail, bank_fail}),
    .bist_bus    (bist_bus),
    .bist_active (bist_active),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail_map    (bist_fail_map)
  );

  // ==========================================================================
  // Frame control and pixel path
  // ==========================================================================

  logic         load;
  logic         path_ready;
  logic         path_clear;
  logic         frame_start;
  logic         prefetch_request;
  logic [2:0]   prefetch_bank;
  logic [10:0]  prefetch_addr;
  logic [7:0]   frame_vactive;
  logic         vblank_start;
  logic         vblank_line;
  logic         line_read_done;
  logic         line_written;
  logic         underrun;
  logic         display_black;
  logic         hist_busy;
  logic         frame_done;
  logic [7:0]   od_lines;
  logic         pix_od_on;
  logic         enc_valid;
  logic [63:0]  enc_word;
  logic [2:0]   enc_bank;
  logic [10:0]  enc_addr;
  logic         rd_en;
  logic [2:0]   rd_bank;
  logic [10:0]  rd_addr;
  logic         rd_valid;
  logic [63:0]  rd_word;
  logic         prev_word_valid;
  logic         scan_word_valid;
  logic         prev_dec_valid;
  logic [191:0] prev_dec_pixels;
  logic [6:0]   prev_dec_bound;
  logic         scan_dec_valid;
  logic [191:0] scan_dec_pixels;
  logic         scan_wr_valid;
  logic [9:0]   scan_wr_addr;
  logic [23:0]  scan_wr_data;
  logic         pix_valid;
  logic [23:0]  pix_data;
  logic [23:0]  pix_prev;
  logic [6:0]   pix_bound;
  logic [8:0]   pix_x;
  logic [7:0]   pix_y;
  logic [2:0]   pix_index;
  logic [2:0]   pix_bank;
  logic [10:0]  pix_addr;
  logic [9:0]   pix_lb_addr;
  logic         od_valid;
  logic [23:0]  od_pixel;
  logic [11:0]  od_tag;

  frame_control u_frame_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .fifo_clear        (~fifo_rst_n),
    .bist_active       (bist_active),
    .od_enable         (od_enable),
    .od_swap           (od_swap),
    .frame_vactive     (frame_vactive),
    .head_valid        (head_valid),
    .head_marker       (head_entry.marker),
    .pop               (pop),
    .grant             (grant),
    .grant_room        (grant_room),
    .grant_outstanding (grant_outstanding),
    .load              (load),
    .path_ready        (path_ready),
    .path_clear        (path_clear),
    .frame_start       (frame_start),
    .prefetch_request  (prefetch_request),
    .prefetch_bank     (prefetch_bank),
    .prefetch_addr     (prefetch_addr),
    .vblank_start      (vblank_start),
    .vblank_line       (vblank_line),
    .line_read_done    (line_read_done),
    .line_written      (line_written),
    .underrun          (underrun),
    .link_frame        (link_frame),
    .display_black     (display_black),
    .hist_busy         (hist_busy),
    .frame_accept      (frame_accept),
    .frame_done        (frame_done),
    .group_written     (enc_valid),
    .rd_en             (rd_en),
    .rd_bank           (rd_bank),
    .rd_addr           (rd_addr),
    .rd_valid          (rd_valid),
    .prev_word_valid   (prev_word_valid),
    .scan_word_valid   (scan_word_valid),
    .scan_dec_valid    (scan_dec_valid),
    .scan_dec_pixels   (scan_dec_pixels),
    .scan_wr_valid     (scan_wr_valid),
    .scan_wr_addr      (scan_wr_addr),
    .scan_wr_data      (scan_wr_data),
    .store_valid       (store_valid),
    .od_set            (od_set),
    .od_lines          (od_lines),
    .abort_pulse       (abort_pulse)
  );

  pixel_unpack u_pixel_unpack (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .head_entry       (head_entry),
    .load             (load),
    .path_ready       (path_ready),
    .path_clear       (path_clear),
    .frame_start      (frame_start),
    .od_lines         (od_lines),
    .prefetch_request (prefetch_request),
    .prefetch_bank    (prefetch_bank),
    .prefetch_addr    (prefetch_addr),
    .dec_valid        (prev_dec_valid),
    .dec_pixels       (prev_dec_pixels),
    .dec_bound        (prev_dec_bound),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_prev         (pix_prev),
    .pix_bound        (pix_bound),
    .pix_od_on        (pix_od_on),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_index        (pix_index),
    .pix_bank         (pix_bank),
    .pix_addr         (pix_addr),
    .pix_lb_addr      (pix_lb_addr)
  );

  // ==========================================================================
  // Codec and frame store
  // ==========================================================================

  frame_encoder u_frame_encoder (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_index (pix_index),
    .pix_bank  (pix_bank),
    .pix_addr  (pix_addr),
    .enc_valid (enc_valid),
    .enc_word  (enc_word),
    .enc_bank  (enc_bank),
    .enc_addr  (enc_addr),
    .enc_error ()
  );

  frame_store u_frame_store (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .wr_en       (enc_valid),
    .wr_bank     (enc_bank),
    .wr_addr     (enc_addr),
    .wr_word     (enc_word),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .bist_bus    (bist_bus),
    .bist_fail   (bank_fail)
  );

  frame_decoder u_prev_decoder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .word_valid (prev_word_valid),
    .word       (rd_word),
    .dec_valid  (prev_dec_valid),
    .dec_pixels (prev_dec_pixels),
    .dec_bound  (prev_dec_bound)
  );

  frame_decoder u_scan_decoder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .word_valid (scan_word_valid),
    .word       (rd_word),
    .dec_valid  (scan_dec_valid),
    .dec_pixels (scan_dec_pixels),
    .dec_bound  ()
  );

  // ==========================================================================
  // Overdrive and dimming
  // ==========================================================================

  overdrive u_overdrive (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_active  (bist_active),
    .px_valid     (pix_valid),
    .px_cur       (pix_data),
    .px_prev      (pix_prev),
    .px_bound     (pix_bound),
    .px_od_on     (pix_od_on),
    .px_bypass_en (od_bypass),
    .px_tag       ({2'b00, pix_lb_addr}),
    .od_set       (od_set),
    .out_valid    (od_valid),
    .out_pixel    (od_pixel),
    .out_tag      (od_tag),
    .tbl_wr_req   (tbl_wr_req),
    .tbl_wr_color (tbl_wr_color),
    .tbl_wr_cell  (tbl_wr_cell),
    .tbl_wr_high  (tbl_wr_high),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ack   (tbl_wr_ack),
    .bist_bus     (bist_bus),
    .bist_fail    (table_fail)
  );

  dimming u_dimming (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_active  (bist_active),
    .px_valid     (pix_valid),
    .px_data      (pix_data),
    .px_x         (pix_x),
    .px_y         (pix_y),
    .frame_accept (frame_accept),
    .frame_done   (frame_done),
    .busy         (hist_busy),
    .hist_valid   (hist_valid),
    .level_flat   (level_flat),
    .rd_req       (hist_rd_req),
    .rd_index     (hist_rd_index),
    .rd_ack       (hist_rd_ack),
    .rd_data      (hist_rd_data),
    .bist_bus     (bist_bus),
    .bist_fail    (hist_fail)
  );

  // ==========================================================================
  // Panel
  // ==========================================================================

  logic [23:0] panel_data;

  panel u_panel (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_active    (bist_active),
    .pnl_out_clk    (pnl_out_clk),
    .pixel_phase    (pixel_phase),
    .vtotal         (vtotal),
    .vactive        (vactive),
    .frame_vactive  (frame_vactive),
    .link_frame     (link_frame),
    .display_black  (display_black),
    .link_wr_valid  (od_valid),
    .link_wr_addr   (od_tag[9:0]),
    .link_wr_data   (od_pixel),
    .scan_wr_valid  (scan_wr_valid),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .vblank_start   (vblank_start),
    .vblank_line    (vblank_line),
    .line_read_done (line_read_done),
    .line_written   (line_written),
    .underrun       (underrun),
    .pnl_data       (panel_data),
    .pnl_hs         (pnl_hs),
    .pnl_vs         (pnl_vs),
    .pnl_de         (pnl_de),
    .bist_bus       (bist_bus),
    .bist_fail      (line_fail)
  );

  // Scan outputs share the low panel data pads; the flow stitches each
  // chain's last register to input 1, which stays low until then.
  assign pnl_data[23:8] = panel_data[23:8];

  tcon_clock_mux u_scan_out_mux_0 (.in0 (panel_data[0]), .in1 (1'b0), .select (test_mode), .out (pnl_data[0]));
  tcon_clock_mux u_scan_out_mux_1 (.in0 (panel_data[1]), .in1 (1'b0), .select (test_mode), .out (pnl_data[1]));
  tcon_clock_mux u_scan_out_mux_2 (.in0 (panel_data[2]), .in1 (1'b0), .select (test_mode), .out (pnl_data[2]));
  tcon_clock_mux u_scan_out_mux_3 (.in0 (panel_data[3]), .in1 (1'b0), .select (test_mode), .out (pnl_data[3]));
  tcon_clock_mux u_scan_out_mux_4 (.in0 (panel_data[4]), .in1 (1'b0), .select (test_mode), .out (pnl_data[4]));
  tcon_clock_mux u_scan_out_mux_5 (.in0 (panel_data[5]), .in1 (1'b0), .select (test_mode), .out (pnl_data[5]));
  tcon_clock_mux u_scan_out_mux_6 (.in0 (panel_data[6]), .in1 (1'b0), .select (test_mode), .out (pnl_data[6]));
  tcon_clock_mux u_scan_out_mux_7 (.in0 (panel_data[7]), .in1 (1'b0), .select (test_mode), .out (pnl_data[7]));

endmodule
