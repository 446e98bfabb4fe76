Release 4.0: test logic for scan capture.

In test mode every macro is held off: the functional enables and the
BIST enables of each wrapper are forced inactive while test_mode is 1,
in capture as in shift. A frame store bank keeps its capture clock gate
shut in capture, so its read capture register holds the shifted word,
and a 16-bit observe register per bank, clocked only in test mode,
captures an XOR fold of the macro's inputs with one copy of the BIST
data bit. The overdrive tables, the histogram and the line buffer load
an XOR fold of each port's inputs into their capture registers in test
mode in place of the macro output. Each data and handshake synchronizer
passes its input straight to its output in test mode, as the reset
synchronizers do, so that the logic behind it sees a known value in
capture. With test_mode and scan_en at 0 nothing changes. Applied after
the release 4.0 revision patch.

diff -ruN a/rtl/cells/tcon_sram_1p.sv b/rtl/cells/tcon_sram_1p.sv
--- a/rtl/cells/tcon_sram_1p.sv
+++ b/rtl/cells/tcon_sram_1p.sv
@@ -8,10 +8,12 @@
   parameter int DEPTH        = 2048,
   parameter int WIDTH        = 64,
   parameter int ADDR_BITS    = 11,
-  parameter bit CAPTURE_GATE = 1'b0
+  parameter bit CAPTURE_GATE = 1'b0,
+  parameter int OBSERVE_BITS = 16
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 test_mode,
   input  logic                 scan_en,
   input  logic                 enable,
   input  logic                 capture_enable,
@@ -35,29 +37,60 @@
   logic [ADDR_BITS-1:0] bist_addr;
   logic [WIDTH-1:0]     bist_din;
   logic [WIDTH-1:0]     bist_bm;
+  logic                 macro_bist_en;
+  logic                 macro_bist_men;
+  logic [WIDTH-1:0]     capture_data;
 
-  // Functional port, held off during scan shift
-  assign macro_men = enable & ~scan_en;
+  // Functional port, held off during scan shift and in test mode
+  assign macro_men = enable & ~scan_en & ~test_mode;
   assign macro_wen = write;
   assign macro_ren = ~write;
 
+  // BIST port, held off in test mode
+  assign macro_bist_en  = bist_en & ~test_mode;
+  assign macro_bist_men = bist_men & ~test_mode;
+
+  // Macro inputs ahead of the test mode hold, enable at bit 0
+  localparam int INPUT_BITS = 6 + 2 * ADDR_BITS + 4 * WIDTH;
+
+  logic [INPUT_BITS-1:0] macro_inputs;
+
+  assign macro_inputs = {bist_bm, bist_din, bist_addr, bist_ren, bist_wen, bist_men, bist_en,
+                         wmask, wdata, addr, write, enable};
+
   // Capture clock
   logic capture_clk;
 
   if (CAPTURE_GATE) begin : g_capture_gate
+    // Test mode keeps the gate shut in capture, so that the register holds
+    // its shifted word. No logic may go between A_DOUT and the register,
+    // because the bank read is the design's tightest path.
     tcon_clock_gate u_clock_gate (
       .clk         (clk),
-      .enable      (capture_enable),
+      .enable      (capture_enable & ~test_mode),
       .test_enable (scan_en),
       .gated_clk   (capture_clk)
     );
 
+    assign capture_data = macro_dout;
+
     // A closed gate may stop the capture register only while the macro
     // output holds the register's own value
-    assert property (@(posedge clk) disable iff (!rst_n) !(capture_enable | scan_en) |-> macro_dout === rdata)
+    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(capture_enable | scan_en) |-> macro_dout === rdata)
       else $error("tcon_sram_1p: a register behind the closed capture gate would change");
   end else begin : g_capture_free
-    assign capture_clk = clk;
+    logic [WIDTH-1:0] fold;
+
+    // Test mode bypass
+    always_comb begin
+      fold = '0;
+      for (int i = 0; i < INPUT_BITS; i++) begin
+        fold[i % WIDTH] = fold[i % WIDTH] ^ macro_inputs[i];
+      end
+    end
+
+    assign capture_clk  = clk;
+    assign capture_data = test_mode ? fold : macro_dout;
   end
 
   // Capture register at the pin edge
@@ -65,7 +98,50 @@
     if (!rst_n) begin
       rdata <= '0;
     end else begin
-      rdata <= macro_dout;
+      rdata <= capture_data;
+    end
+  end
+
+  // Observe register
+  // The bank has no bypass, so its macro inputs are folded into scan
+  // flops, whose clock runs in test mode alone. Nothing reads them but
+  // the scan chain, which layout adds, so synthesis must keep them.
+  if (CAPTURE_GATE) begin : g_observe
+    logic                    observe_clk;
+    logic [OBSERVE_BITS-1:0] fold;
+    (* keep *)
+    logic [OBSERVE_BITS-1:0] observe_q;
+
+    // The BIST stage drives every data pin from one bit and every mask pin
+    // high, so the fold takes one data pin and no mask pin. Copies of one
+    // bit would cancel in pairs.
+    localparam int OBSERVE_INPUTS = 7 + 2 * ADDR_BITS + 2 * WIDTH;
+
+    logic [OBSERVE_INPUTS-1:0] observe_inputs;
+
+    assign observe_inputs = {bist_din[0], bist_addr, bist_ren, bist_wen, bist_men, bist_en,
+                             wmask, wdata, addr, write, enable};
+
+    always_comb begin
+      fold = '0;
+      for (int i = 0; i < OBSERVE_INPUTS; i++) begin
+        fold[i % OBSERVE_BITS] = fold[i % OBSERVE_BITS] ^ observe_inputs[i];
+      end
+    end
+
+    tcon_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (test_mode),
+      .test_enable (scan_en),
+      .gated_clk   (observe_clk)
+    );
+
+    always_ff @(posedge observe_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        observe_q <= '0;
+      end else begin
+        observe_q <= fold;
+      end
     end
   end
 
@@ -102,8 +178,8 @@
       .A_DOUT      (macro_dout),
       .A_BM        (wmask),
       .A_BIST_CLK  (clk),
-      .A_BIST_EN   (bist_en),
-      .A_BIST_MEN  (bist_men),
+      .A_BIST_EN   (macro_bist_en),
+      .A_BIST_MEN  (macro_bist_men),
       .A_BIST_WEN  (bist_wen),
       .A_BIST_REN  (bist_ren),
       .A_BIST_ADDR (bist_addr),
@@ -122,8 +198,8 @@
       .A_DOUT      (macro_dout),
       .A_BM        (wmask),
       .A_BIST_CLK  (clk),
-      .A_BIST_EN   (bist_en),
-      .A_BIST_MEN  (bist_men),
+      .A_BIST_EN   (macro_bist_en),
+      .A_BIST_MEN  (macro_bist_men),
       .A_BIST_WEN  (bist_wen),
       .A_BIST_REN  (bist_ren),
       .A_BIST_ADDR (bist_addr),
@@ -137,16 +213,16 @@
   logic access_prev;
   logic access_now;
 
-  assign access_now = bist_en ? bist_men : macro_men;
+  assign access_now = macro_bist_en ? macro_bist_men : macro_men;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_en_prev <= 1'b0;
       access_prev  <= 1'b0;
     end else begin
-      bist_en_prev <= bist_en;
+      bist_en_prev <= macro_bist_en;
       access_prev  <= access_now;
-      assert (bist_en == bist_en_prev || (!access_now && !access_prev));
+      assert (macro_bist_en == bist_en_prev || (!access_now && !access_prev));
     end
   end
 
diff -ruN a/rtl/cells/tcon_sram_2p.sv b/rtl/cells/tcon_sram_2p.sv
--- a/rtl/cells/tcon_sram_2p.sv
+++ b/rtl/cells/tcon_sram_2p.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 test_mode,
   input  logic                 scan_en,
   input  logic                 a_enable,
   input  logic                 a_write,
@@ -39,19 +40,54 @@
   logic [ADDR_BITS-1:0] bist_addr;
   logic [WIDTH-1:0]     bist_din;
   logic [WIDTH-1:0]     bist_bm;
+  logic                 macro_bist_en;
+  logic                 macro_bist_men;
 
-  // Functional ports, held off during scan shift and while port A runs BIST
-  assign a_men = a_enable & ~scan_en;
-  assign b_men = b_enable & ~scan_en & ~bist_en;
+  // Functional ports, held off during scan shift, in test mode and while
+  // port A runs BIST
+  assign a_men = a_enable & ~scan_en & ~test_mode;
+  assign b_men = b_enable & ~scan_en & ~bist_en & ~test_mode;
+
+  // BIST port, held off in test mode
+  assign macro_bist_en  = bist_en & ~test_mode;
+  assign macro_bist_men = bist_men & ~test_mode;
+
+  // Macro inputs ahead of the test mode hold, enable at bit 0. BIST
+  // drives port A alone, so it folds into port A.
+  localparam int A_INPUT_BITS = 6 + 2 * ADDR_BITS + 4 * WIDTH;
+  localparam int B_INPUT_BITS = 2 + ADDR_BITS + 2 * WIDTH;
+
+  logic [A_INPUT_BITS-1:0] a_inputs;
+  logic [B_INPUT_BITS-1:0] b_inputs;
+  logic [WIDTH-1:0]        a_fold;
+  logic [WIDTH-1:0]        b_fold;
+
+  assign a_inputs = {bist_bm, bist_din, bist_addr, bist_ren, bist_wen, bist_men, bist_en,
+                     a_wmask, a_wdata, a_addr, a_write, a_enable};
+  assign b_inputs = {b_wmask, b_wdata, b_addr, b_write, b_enable};
+
+  always_comb begin
+    a_fold = '0;
+    for (int i = 0; i < A_INPUT_BITS; i++) begin
+      a_fold[i % WIDTH] = a_fold[i % WIDTH] ^ a_inputs[i];
+    end
+  end
+
+  always_comb begin
+    b_fold = '0;
+    for (int i = 0; i < B_INPUT_BITS; i++) begin
+      b_fold[i % WIDTH] = b_fold[i % WIDTH] ^ b_inputs[i];
+    end
+  end
 
-  // Capture registers at the pin edge
+  // Capture registers at the pin edge, with the test mode bypass
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       a_rdata <= '0;
       b_rdata <= '0;
     end else begin
-      a_rdata <= a_dout;
-      b_rdata <= b_dout;
+      a_rdata <= test_mode ? a_fold : a_dout;
+      b_rdata <= test_mode ? b_fold : b_dout;
     end
   end
 
@@ -88,8 +124,8 @@
       .A_DOUT      (a_dout),
       .A_BM        (a_wmask),
       .A_BIST_CLK  (clk),
-      .A_BIST_EN   (bist_en),
-      .A_BIST_MEN  (bist_men),
+      .A_BIST_EN   (macro_bist_en),
+      .A_BIST_MEN  (macro_bist_men),
       .A_BIST_WEN  (bist_wen),
       .A_BIST_REN  (bist_ren),
       .A_BIST_ADDR (bist_addr),
@@ -125,8 +161,8 @@
       .A_DOUT      (a_dout),
       .A_BM        (a_wmask),
       .A_BIST_CLK  (clk),
-      .A_BIST_EN   (bist_en),
-      .A_BIST_MEN  (bist_men),
+      .A_BIST_EN   (macro_bist_en),
+      .A_BIST_MEN  (macro_bist_men),
       .A_BIST_WEN  (bist_wen),
       .A_BIST_REN  (bist_ren),
       .A_BIST_ADDR (bist_addr),
@@ -157,16 +193,16 @@
   logic access_prev;
   logic access_now;
 
-  assign access_now = bist_en ? bist_men : (a_men | b_men);
+  assign access_now = macro_bist_en ? macro_bist_men : (a_men | b_men);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_en_prev <= 1'b0;
       access_prev  <= 1'b0;
     end else begin
-      bist_en_prev <= bist_en;
+      bist_en_prev <= macro_bist_en;
       access_prev  <= access_now;
-      assert (bist_en == bist_en_prev || (!access_now && !access_prev));
+      assert (macro_bist_en == bist_en_prev || (!access_now && !access_prev));
     end
   end
 
diff -ruN a/rtl/cells/tcon_sync.sv b/rtl/cells/tcon_sync.sv
--- a/rtl/cells/tcon_sync.sv
+++ b/rtl/cells/tcon_sync.sv
@@ -5,6 +5,7 @@
 module tcon_sync (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_mode,
   input  logic d,
   output logic q
 );
@@ -22,6 +23,16 @@
     end
   end
 
-  assign q = sync_stage2;
+  // Test mode passes the input straight through, so that in scan capture,
+  // where both sides run on core_clk, the logic behind the synchronizer
+  // sees a known value and not the stages' unknown state. The select is a
+  // cell of its own, which synthesis keeps, so that case analysis holds it
+  // and the crossing keeps its two stages in function.
+  tcon_clock_mux u_bypass (
+    .in0    (sync_stage2),
+    .in1    (d),
+    .select (test_mode),
+    .out    (q)
+  );
 
 endmodule
diff -ruN a/rtl/dimming.sv b/rtl/dimming.sv
--- a/rtl/dimming.sv
+++ b/rtl/dimming.sv
@@ -7,6 +7,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
   input  logic         scan_en,
   input  logic         bist_active,
 
@@ -89,6 +90,7 @@
   ) u_histogram (
     .clk       (clk),
     .rst_n     (rst_n),
+    .test_mode (test_mode),
     .scan_en   (scan_en),
     .a_enable  (a_enable),
     .a_write   (1'b0),
diff -ruN a/rtl/frame_store.sv b/rtl/frame_store.sv
--- a/rtl/frame_store.sv
+++ b/rtl/frame_store.sv
@@ -7,6 +7,7 @@
 (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            test_mode,
   input  logic            scan_en,
   input  logic            bist_active,
 
@@ -76,6 +77,7 @@
     ) u_bank (
       .clk            (clk),
       .rst_n          (rst_n),
+      .test_mode      (test_mode),
       .scan_en        (scan_en),
       .enable         (bank_enable[k]),
       .capture_enable (capture_enable[k]),
diff -ruN a/rtl/link_fifo.sv b/rtl/link_fifo.sv
--- a/rtl/link_fifo.sv
+++ b/rtl/link_fifo.sv
@@ -9,6 +9,7 @@
   input  logic        link_clk,
   input  logic        link_rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        wr_en,
   input  fifo_entry_t wr_entry,
   output logic [5:0]  wr_count,
@@ -105,19 +106,21 @@
   // Core-to-link crossings
   for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_sync
     tcon_sync u_sync (
-      .clk   (link_clk),
-      .rst_n (link_rst_n),
-      .d     (read_gray[i]),
-      .q     (read_gray_link[i])
+      .clk       (link_clk),
+      .rst_n     (link_rst_n),
+      .test_mode (test_mode),
+      .d         (read_gray[i]),
+      .q         (read_gray_link[i])
     );
   end
 
   for (genvar i = 0; i < 7; i++) begin : g_grant_sync
     tcon_sync u_sync (
-      .clk   (link_clk),
-      .rst_n (link_rst_n),
-      .d     (grant_gray[i]),
-      .q     (grant_gray_link[i])
+      .clk       (link_clk),
+      .rst_n     (link_rst_n),
+      .test_mode (test_mode),
+      .d         (grant_gray[i]),
+      .q         (grant_gray_link[i])
     );
   end
 
@@ -221,25 +224,28 @@
   // Link-to-core crossings
   for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_sync
     tcon_sync u_sync (
-      .clk   (clk),
-      .rst_n (rst_n),
-      .d     (write_gray[i]),
-      .q     (write_gray_core[i])
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .test_mode (test_mode),
+      .d         (write_gray[i]),
+      .q         (write_gray_core[i])
     );
   end
 
   tcon_sync u_crc_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (crc_error_toggle),
-    .q     (crc_toggle_core)
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .d         (crc_error_toggle),
+    .q         (crc_toggle_core)
   );
 
   tcon_sync u_framing_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (framing_error_toggle),
-    .q     (framing_toggle_core)
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .d         (framing_error_toggle),
+    .q         (framing_toggle_core)
   );
 
 endmodule
diff -ruN a/rtl/overdrive.sv b/rtl/overdrive.sv
--- a/rtl/overdrive.sv
+++ b/rtl/overdrive.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_mode,
   input  logic                scan_en,
   input  logic                bist_active,
 
@@ -109,6 +110,7 @@
     ) u_table (
       .clk            (clk),
       .rst_n          (rst_n),
+      .test_mode      (test_mode),
       .scan_en        (scan_en),
       .enable         (enable),
       .capture_enable (1'b1),
diff -ruN a/rtl/panel.sv b/rtl/panel.sv
--- a/rtl/panel.sv
+++ b/rtl/panel.sv
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic        bist_active,
   input  logic        pnl_out_clk,
@@ -150,6 +151,7 @@
   ) u_line_buffer (
     .clk       (clk),
     .rst_n     (rst_n),
+    .test_mode (test_mode),
     .scan_en   (scan_en),
     .a_enable  (write_enable),
     .a_write   (1'b1),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -5,6 +5,7 @@
 module reg_file (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_mode,
 
   // SPI requests
   input  logic         req_toggle,
@@ -110,10 +111,11 @@
   logic [15:0]   read_value;
 
   tcon_sync u_req_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (req_toggle),
-    .q     (req_sync)
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .d         (req_toggle),
+    .q         (req_sync)
   );
 
   assign core_blocked  = core_reset_req | core_in_reset;
diff -ruN a/rtl/spi_slave.sv b/rtl/spi_slave.sv
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -91,10 +91,11 @@
 
   // Acknowledge
   tcon_sync u_ack_sync (
-    .clk   (spi_sclk),
-    .rst_n (spi_rst_n),
-    .d     (ack_toggle),
-    .q     (ack_sync)
+    .clk       (spi_sclk),
+    .rst_n     (spi_rst_n),
+    .test_mode (test_mode),
+    .d         (ack_toggle),
+    .q         (ack_sync)
   );
 
   assign ack_done = (ack_sync == req_toggle);
diff -ruN a/rtl/tcon_core.sv b/rtl/tcon_core.sv
--- a/rtl/tcon_core.sv
+++ b/rtl/tcon_core.sv
@@ -103,6 +103,7 @@
     .link_clk             (link_clk_tree),
     .link_rst_n           (link_rst_n),
     .scan_en              (scan_en),
+    .test_mode            (test_mode),
     .wr_en                (fifo_write),
     .wr_entry             (fifo_write_entry),
     .wr_count             (fifo_count),
@@ -183,6 +184,7 @@
   reg_file u_reg_file (
     .clk                 (core_clk),
     .rst_n               (reg_rst_n),
+    .test_mode           (test_mode),
     .req_toggle          (req_toggle),
     .req_write           (req_write),
     .req_addr            (req_addr),
@@ -409,6 +411,7 @@
   frame_store u_frame_store (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
+    .test_mode   (test_mode),
     .scan_en     (scan_en),
     .bist_active (bist_active),
     .wr_en       (enc_valid),
@@ -455,6 +458,7 @@
   overdrive u_overdrive (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .test_mode    (test_mode),
     .scan_en      (scan_en),
     .bist_active  (bist_active),
     .px_valid     (pix_valid),
@@ -482,6 +486,7 @@
   dimming u_dimming (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .test_mode    (test_mode),
     .scan_en      (scan_en),
     .bist_active  (bist_active),
     .px_valid     (pix_valid),
@@ -511,6 +516,7 @@
   panel u_panel (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .test_mode      (test_mode),
     .scan_en        (scan_en),
     .bist_active    (bist_active),
     .pnl_out_clk    (pnl_out_clk),
