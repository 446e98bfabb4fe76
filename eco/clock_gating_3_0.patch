Release 3.0: clock gating of the link FIFO storage, the idle pipelines and
the frame store's read capture registers.

Every gate is a tcon_clock_gate with the chip's scan_en as its test enable.
The link FIFO gets one gate per entry on link_clk, open in the entry's
write cycle. The frame encoder, both frame decoders, the pixel unpack unit,
the overdrive pixel pipeline and the dimming unit's histogram pipeline each
get one gate on the core clock, open while the unit is busy and for the
drain cycles that let its registers settle on the values that the ungated
registers would hold. Each frame store bank gets one gate over the read
capture register of its macro wrapper, open in the cycle after the macro
takes a read, through BIST and in the first cycle after a core reset. Each
of these gates carries an assertion that its closed gate stops only
registers that would load their own value. Applied after the release 3.0
revision patch.

diff -ruN a/rtl/cells/tcon_sram_1p.sv b/rtl/cells/tcon_sram_1p.sv
--- a/rtl/cells/tcon_sram_1p.sv
+++ b/rtl/cells/tcon_sram_1p.sv
@@ -5,14 +5,16 @@
 module tcon_sram_1p
   import tcon_pkg::*;
 #(
-  parameter int DEPTH     = 2048,
-  parameter int WIDTH     = 64,
-  parameter int ADDR_BITS = 11
+  parameter int DEPTH        = 2048,
+  parameter int WIDTH        = 64,
+  parameter int ADDR_BITS    = 11,
+  parameter bit CAPTURE_GATE = 1'b0
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 scan_en,
   input  logic                 enable,
+  input  logic                 capture_enable,
   input  logic                 write,
   input  logic [ADDR_BITS-1:0] addr,
   input  logic [WIDTH-1:0]     wdata,
@@ -39,8 +41,27 @@
   assign macro_wen = write;
   assign macro_ren = ~write;
 
+  // Capture clock
+  logic capture_clk;
+
+  if (CAPTURE_GATE) begin : g_capture_gate
+    tcon_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (capture_enable),
+      .test_enable (scan_en),
+      .gated_clk   (capture_clk)
+    );
+
+    // A closed gate may stop the capture register only while the macro
+    // output holds the register's own value
+    assert property (@(posedge clk) disable iff (!rst_n) !(capture_enable | scan_en) |-> macro_dout === rdata)
+      else $error("tcon_sram_1p: a register behind the closed capture gate would change");
+  end else begin : g_capture_free
+    assign capture_clk = clk;
+  end
+
   // Capture register at the pin edge
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
       rdata <= '0;
     end else begin
diff -ruN a/rtl/codec_lane.sv b/rtl/codec_lane.sv
--- a/rtl/codec_lane.sv
+++ b/rtl/codec_lane.sv
@@ -25,7 +25,10 @@
   // Candidate result
   output logic [7:0]             error,
   output logic                   over_bound,
-  output logic [41:0]            codes
+  output logic [41:0]            codes,
+
+  // Every register would load its own value, for the clock gate check
+  output logic                   stable
 );
 
   localparam int SAMPLES = 3 * STEPS;
@@ -155,12 +158,21 @@
     end
   end
 
+  logic        over_next;
+  logic [47:0] code_shift_next;
+
+  assign over_next       = (over_reg & ~error_first) | (|sample_over);
+  assign code_shift_next = {code_shift[47-6*STEPS:0], pipe_code_flat};
+
   always_ff @(posedge clk) begin
     error_reg  <= max_tree[0];
-    over_reg   <= (over_reg & ~error_first) | (|sample_over);
-    code_shift <= {code_shift[47-6*STEPS:0], pipe_code_flat};
+    over_reg   <= over_next;
+    code_shift <= code_shift_next;
   end
 
+  assign stable = ({chain_rec, chain_code, max_tree[0], over_next, code_shift_next} ===
+                   {pipe_rec, pipe_code, error_reg, over_reg, code_shift});
+
   // Result, held in the cycle after the pass's last error step
   assign error      = error_reg;
   assign over_bound = over_reg;
diff -ruN a/rtl/dimming.sv b/rtl/dimming.sv
--- a/rtl/dimming.sv
+++ b/rtl/dimming.sv
@@ -11,6 +11,7 @@
   input  logic         bist_active,
 
   input  logic         px_valid,
+  input  logic         px_load,
   input  logic [23:0]  px_data,
   input  logic [8:0]   px_x,
   input  logic [7:0]   px_y,
@@ -142,6 +143,7 @@
   logic [15:0] memory_count;
   logic [15:0] finished_count;
   logic [15:0] current_count;
+  logic        pipe_clk;
 
   assign memory_count   = count_half ? a_rdata[31:16] : a_rdata[15:0];
   assign finished_count = count_half ? a_rdata[15:0] : a_rdata[31:16];
@@ -158,7 +160,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_valid   <= 1'b0;
       issue_word    <= '0;
@@ -188,10 +190,6 @@
       history_valid[1] <= history_valid[0];
       history_word[1]  <= history_word[0];
       history_count[1] <= history_count[0];
-      assert (!(px_valid && busy))
-        else $error("dimming: pixel while clear or scan is running");
-      assert (!(a_enable && b_active && !bist_active && a_addr == b_addr))
-        else $error("dimming: port A reads word %0d while port B writes it", a_addr);
     end
   end
 
@@ -422,9 +420,69 @@
     end
   end
 
+  // ==========================================================================
+  // Histogram pipeline clock gate
+  // ==========================================================================
+
+  // Besides pixels and BIST, the pipeline registers follow three inputs
+  // while idle: the pixel register after a load without px_valid (a path
+  // clear), port A's capture register after a readback or scan read, and
+  // the counting half after it turns at the end of SCAN_DRAIN. Each term
+  // below is high in the cycle such a change is first seen. The history
+  // stages are left to the drain: the last change reaches history_word[1]
+  // or history_count[1] five cycles after the last term, so the gate stays
+  // open for DRAIN cycles after it.
+  localparam int DRAIN = 5;
+
+  logic       pipe_busy;
+  logic [2:0] drain_count;
+  logic       pipe_enable;
+
+  assign pipe_busy   = px_valid | px_load | issue_valid | access_valid | data_valid | write_valid |
+                       readback_data | scan_data_valid | (scan_state == SCAN_DRAIN) | bist_active;
+  assign pipe_enable = pipe_busy | (drain_count != 3'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_count <= 3'(DRAIN);
+    end else if (pipe_busy) begin
+      drain_count <= 3'(DRAIN);
+    end else if (drain_count != 3'd0) begin
+      drain_count <= drain_count - 3'd1;
+    end
+  end
+
+  tcon_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (pipe_enable),
+    .test_enable (scan_en),
+    .gated_clk   (pipe_clk)
+  );
+
   // Levels
   for (genvar z = 0; z < 16; z++) begin : g_level
     assign level_flat[8*z +: 8] = level[z];
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // Kept on the free-running clock, out of the gated pipeline block
+  assert property (@(posedge clk) disable iff (!rst_n) !(px_valid && busy))
+    else $error("dimming: pixel while clear or scan is running");
+  assert property (@(posedge clk) disable iff (!rst_n) !(a_enable && b_active && !bist_active && a_addr == b_addr))
+    else $error("dimming: port A reads word %0d while port B writes it", $sampled(a_addr));
+
+  // A closed gate may stop only registers that would load their own value
+  assert property (@(posedge clk) disable iff (!rst_n) !(pipe_enable | scan_en) |->
+                   {px_valid & ~bist_active, {zone_row, zone_column, pixel_bin}, issue_valid & ~bist_active,
+                    issue_word, access_valid, access_word, data_valid, data_word, current_count + 16'd1,
+                    write_valid, write_word, write_count, history_valid[0], history_word[0], history_count[0]} ===
+                   {issue_valid, issue_word, access_valid,
+                    access_word, data_valid, data_word, write_valid, write_word, write_count,
+                    history_valid[0], history_word[0], history_count[0], history_valid[1], history_word[1],
+                    history_count[1]})
+    else $error("dimming: a register behind the closed histogram gate would change");
+
 endmodule
diff -ruN a/rtl/frame_decoder.sv b/rtl/frame_decoder.sv
--- a/rtl/frame_decoder.sv
+++ b/rtl/frame_decoder.sv
@@ -7,7 +7,9 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
+  input  logic         rd_valid,
   input  logic         word_valid,
   input  logic [63:0]  word,
 
@@ -61,6 +63,37 @@
   endfunction
 
   // ==========================================================================
+  // Clock gate
+  // ==========================================================================
+
+  // The frame store's word register changes only in a cycle with rd_valid,
+  // which covers the reads of the other decoder too. The cycle after the
+  // last busy one lets the second stage take the first stage's final value.
+  logic busy;
+  logic drain;
+  logic gate_enable;
+  logic gated_clk;
+  logic middle_valid;
+
+  assign busy        = rd_valid | middle_valid | dec_valid;
+  assign gate_enable = busy | drain;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain <= 1'b1;
+    end else begin
+      drain <= busy;
+    end
+  end
+
+  tcon_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  // ==========================================================================
   // First cycle: pixels 1 to SPLIT
   // ==========================================================================
 
@@ -89,13 +122,12 @@
     end
   end
 
-  logic                 middle_valid;
   logic [2:0]           middle_q;
   logic [17:0]          middle_base;
   logic [23:0]          middle_codes;
   logic [SPLIT:1][23:0] middle_pixels;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       middle_valid <= 1'b0;
     end else begin
@@ -104,7 +136,7 @@
   end
 
   // Codes of pixels 4 to 7 only
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     middle_q      <= word_q;
     middle_base   <= word_base;
     middle_codes  <= word_codes[23:0];
@@ -143,7 +175,7 @@
 
   assign middle_bound = codec_bound(middle_q);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       dec_valid <= 1'b0;
     end else begin
@@ -151,7 +183,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     out_base   <= middle_base;
     out_pixels <= {tail_pixels, middle_pixels};
     out_bound  <= middle_bound[6:1];
@@ -163,4 +195,16 @@
   // Pixel 0 is the base with its fixed low bits 10
   assign dec_pixels = {out_pixels, out_base[17:12], 2'b10, out_base[11:6], 2'b10, out_base[5:0], 2'b10};
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // A closed gate may stop only registers that would load their own value
+  assert property (@(posedge clk) disable iff (!rst_n) !(gate_enable | scan_en) |->
+                   {word_valid, word_q, word_base, word_codes[23:0], head_pixels,
+                    middle_valid, middle_base, tail_pixels, middle_pixels, middle_bound[6:1]} ===
+                   {middle_valid, middle_q, middle_base, middle_codes, middle_pixels,
+                    dec_valid, out_base, out_pixels, out_bound})
+    else $error("frame_decoder: a register behind the closed clock gate would change");
+
 endmodule
diff -ruN a/rtl/frame_encoder.sv b/rtl/frame_encoder.sv
--- a/rtl/frame_encoder.sv
+++ b/rtl/frame_encoder.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        pix_valid,
   input  logic [23:0] pix_data,
@@ -31,6 +32,41 @@
   localparam int TREE_NODES = 2 * CANDIDATES - 1;
 
   // ==========================================================================
+  // Clock gate
+  // ==========================================================================
+
+  // The gate stays open for DRAIN cycles after the unit is idle. The lanes'
+  // code shift register takes eight cycles to fill with the final codes, and
+  // the pass that ends with enc_valid has already run two of them.
+  localparam int DRAIN = 6;
+
+  logic       pass_run;
+  logic       busy;
+  logic [2:0] drain_count;
+  logic       gate_enable;
+  logic       gated_clk;
+
+  assign busy        = pix_valid | pass_run | enc_valid;
+  assign gate_enable = busy | (drain_count != 3'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_count <= 3'(DRAIN);
+    end else if (busy) begin
+      drain_count <= 3'(DRAIN);
+    end else if (drain_count != 3'd0) begin
+      drain_count <= drain_count - 3'd1;
+    end
+  end
+
+  tcon_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  // ==========================================================================
   // Group buffers
   // ==========================================================================
 
@@ -46,7 +82,7 @@
 
   // Pixels 0 to 6 wait in the fill buffer, and pixel 7 moves the whole group
   // into the work buffer, so the next group can start filling at once.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     for (int p = 0; p < 7; p++) begin
       if (pix_valid && pix_index == 3'(p)) begin
         fill_pixels[p] <= pix_data;
@@ -74,7 +110,9 @@
   logic       select_run;
   logic [2:0] select_phase;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign pass_run = step_run | error_run | select_run;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       step_run   <= 1'b0;
       step_phase <= 3'd0;
@@ -87,7 +125,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       error_run    <= 1'b0;
       error_phase  <= 3'd0;
@@ -149,7 +187,7 @@
     assign step_pixels[j] = work_pixels[slot[2:0]];
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     error_pixels <= step_pixels;
   end
 
@@ -160,6 +198,7 @@
   logic [CANDIDATES-1:0][7:0]  lane_error;
   logic [CANDIDATES-1:0]       lane_over;
   logic [CANDIDATES-1:0][41:0] lane_codes;
+  logic [CANDIDATES-1:0]       lane_stable;
 
   for (genvar l = 0; l < CANDIDATES; l++) begin : g_lane
     logic [2:0] step_quantizer;
@@ -171,7 +210,7 @@
     codec_lane #(
       .STEPS (STEPS)
     ) u_lane (
-      .clk             (clk),
+      .clk             (gated_clk),
       .step_quantizer  (step_quantizer),
       .step_first      (step_cycle == 3'd0),
       .start_rec       (start_rec),
@@ -183,7 +222,8 @@
       .error_pixels    (error_pixels),
       .error           (lane_error[l]),
       .over_bound      (lane_over[l]),
-      .codes           (lane_codes[l])
+      .codes           (lane_codes[l]),
+      .stable          (lane_stable[l])
     );
   end
 
@@ -231,7 +271,7 @@
 
   assign take_pass = select_first | (tree_key[0] < best_key);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (select_now && take_pass) begin
       best_key   <= tree_key[0];
       best_q     <= tree_q[0];
@@ -248,7 +288,7 @@
   logic [10:0] result_addr;
 
   // Group tag and base leave the work buffer in its last step cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (step_run && step_phase == 3'd7) begin
       result_base <= {work_pixels[0][23:18], work_pixels[0][15:10], work_pixels[0][7:2]};
       result_bank <= work_bank;
@@ -258,7 +298,7 @@
 
   // enc_valid comes 11 cycles after the cycle that carries pixel 7, at every
   // candidate count
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       enc_valid <= 1'b0;
     end else begin
@@ -282,4 +322,13 @@
   assert property (@(posedge clk) disable iff (!rst_n) enc_valid |-> !best_key[8])
     else $error("frame_encoder: chosen candidate is over its bound");
 
+  // A closed gate may stop only registers that would load their own value.
+  // With no pixel and no pass running, every buffer, best-candidate and
+  // result register holds.
+  assert property (@(posedge clk) disable iff (!rst_n) !(gate_enable | scan_en) |->
+                   !pix_valid && !step_run && !select_now && (&lane_stable) &&
+                   {error_run, error_phase, select_run, select_phase, error_pixels, enc_valid} ===
+                   {step_run, step_phase, error_run, error_phase, step_pixels, select_now & select_last})
+    else $error("frame_encoder: a register behind the closed clock gate would change");
+
 endmodule
diff -ruN a/rtl/frame_store.sv b/rtl/frame_store.sv
--- a/rtl/frame_store.sv
+++ b/rtl/frame_store.sv
@@ -31,6 +31,8 @@
   logic [BANKS-1:0] bank_write;
   logic [10:0]      bank_addr [BANKS];
   logic [63:0]      bank_rdata [BANKS];
+  logic [BANKS-1:0] capture_enable;
+  logic             reset_drain;
 
   logic             access_valid;
   logic [2:0]       access_bank;
@@ -41,6 +43,18 @@
   assign write_request = wr_en & ~bist_active;
   assign read_request  = rd_en & ~bist_active;
 
+  // Capture gate drain
+  // The macros have no reset, so a read that a core reset interrupts still
+  // changes a macro output. Every capture gate is open in the first cycle
+  // after the reset, to load it as the ungated register does.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_drain <= 1'b1;
+    end else begin
+      reset_drain <= 1'b0;
+    end
+  end
+
   // Bank decode
   // A write and a read of one bank in one cycle cannot happen with the group
   // interleave. If it did, the write is done and the read is not, so that
@@ -50,22 +64,28 @@
     assign bank_enable[k] = bank_write[k] | (read_request & (rd_bank == 3'(k)));
     assign bank_addr[k]   = bank_write[k] ? wr_addr : rd_addr;
 
+    // The macro output changes only at the edge that takes a read, so the
+    // capture register loads in the following cycle alone
+    assign capture_enable[k] = (access_valid & (access_bank == 3'(k))) | bist_active | reset_drain;
+
     tcon_sram_1p #(
-      .DEPTH     (BANK_WORDS),
-      .WIDTH     (64),
-      .ADDR_BITS (11)
+      .DEPTH        (BANK_WORDS),
+      .WIDTH        (64),
+      .ADDR_BITS    (11),
+      .CAPTURE_GATE (1'b1)
     ) u_bank (
-      .clk       (clk),
-      .rst_n     (rst_n),
-      .scan_en   (scan_en),
-      .enable    (bank_enable[k]),
-      .write     (bank_write[k]),
-      .addr      (bank_addr[k]),
-      .wdata     (wr_word),
-      .wmask     ({64{1'b1}}),
-      .rdata     (bank_rdata[k]),
-      .bist_bus  (bist_bus),
-      .bist_fail (bist_fail[k])
+      .clk            (clk),
+      .rst_n          (rst_n),
+      .scan_en        (scan_en),
+      .enable         (bank_enable[k]),
+      .capture_enable (capture_enable[k]),
+      .write          (bank_write[k]),
+      .addr           (bank_addr[k]),
+      .wdata          (wr_word),
+      .wmask          ({64{1'b1}}),
+      .rdata          (bank_rdata[k]),
+      .bist_bus       (bist_bus),
+      .bist_fail      (bist_fail[k])
     );
   end
 
diff -ruN a/rtl/link_fifo.sv b/rtl/link_fifo.sv
--- a/rtl/link_fifo.sv
+++ b/rtl/link_fifo.sv
@@ -8,6 +8,7 @@
   // Link side
   input  logic        link_clk,
   input  logic        link_rst_n,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  fifo_entry_t wr_entry,
   output logic [5:0]  wr_count,
@@ -60,13 +61,26 @@
   assign write_pointer_next = write_pointer + PTR_BITS'(wr_en);
   assign write_gray_next    = PTR_BITS'(to_gray(7'(write_pointer_next)));
 
-  always_ff @(posedge link_clk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
-      for (int i = 0; i < FIFO_DEPTH; i++) begin
+  // One clock gate per entry, open in the entry's write cycle
+  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
+    logic write;
+    logic entry_clk;
+
+    assign write = wr_en & (write_pointer[PTR_BITS-2:0] == (PTR_BITS-1)'(i));
+
+    tcon_clock_gate u_clock_gate (
+      .clk         (link_clk),
+      .enable      (write),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge link_rst_n) begin
+      if (!link_rst_n) begin
         storage[i] <= '0;
+      end else if (write) begin
+        storage[i] <= wr_entry;
       end
-    end else if (wr_en) begin
-      storage[write_pointer[PTR_BITS-2:0]] <= wr_entry;
     end
   end
 
diff -ruN a/rtl/overdrive.sv b/rtl/overdrive.sv
--- a/rtl/overdrive.sv
+++ b/rtl/overdrive.sv
@@ -13,6 +13,7 @@
   input  logic                bist_active,
 
   input  logic                px_valid,
+  input  logic                px_load,
   input  logic [23:0]         px_cur,
   input  logic [23:0]         px_prev,
   input  logic [6:0]          px_bound,
@@ -106,34 +107,71 @@
       .WIDTH     (32),
       .ADDR_BITS (9)
     ) u_table (
-      .clk       (clk),
-      .rst_n     (rst_n),
-      .scan_en   (scan_en),
-      .enable    (enable),
-      .write     (write),
-      .addr      (addr),
-      .wdata     ({table_data, table_data}),
-      .wmask     (table_wmask),
-      .rdata     (table_rdata[c]),
-      .bist_bus  (bist_bus),
-      .bist_fail (bist_fail[2 - c])
+      .clk            (clk),
+      .rst_n          (rst_n),
+      .scan_en        (scan_en),
+      .enable         (enable),
+      .capture_enable (1'b1),
+      .write          (write),
+      .addr           (addr),
+      .wdata          ({table_data, table_data}),
+      .wmask          (table_wmask),
+      .rdata          (table_rdata[c]),
+      .bist_bus       (bist_bus),
+      .bist_fail      (bist_fail[2 - c])
     );
   end
 
   // ==========================================================================
+  // Pixel pipeline clock gate
+  // ==========================================================================
+
+  // The pipeline's inputs change with a pixel register load, the fall of
+  // px_valid, a bypass setting or a table read data word, which a pixel
+  // read, a table write or BIST changes. Each change reaches the output
+  // register three cycles later, so the gate stays open for DRAIN cycles
+  // after the last one.
+  localparam int DRAIN = 3;
+
+  logic       in_valid;
+  logic       in_bypass_en;
+  logic       pipe_busy;
+  logic [1:0] drain_count;
+  logic       pipe_enable;
+  logic       pipe_clk;
+
+  assign pipe_busy   = px_load | in_valid | (px_bypass_en ^ in_bypass_en) | table_pending | bist_active;
+  assign pipe_enable = pipe_busy | (drain_count != 2'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_count <= 2'(DRAIN);
+    end else if (pipe_busy) begin
+      drain_count <= 2'(DRAIN);
+    end else if (drain_count != 2'd0) begin
+      drain_count <= drain_count - 2'd1;
+    end
+  end
+
+  tcon_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (pipe_enable),
+    .test_enable (scan_en),
+    .gated_clk   (pipe_clk)
+  );
+
+  // ==========================================================================
   // Pixel pipeline
   // ==========================================================================
 
   // Input register, in the cycle of the macro access
-  logic                in_valid;
   logic [TAG_BITS-1:0] in_tag;
   logic [23:0]         in_cur;
   logic [23:0]         in_prev;
   logic [6:0]          in_bound;
   logic                in_od_on;
-  logic                in_bypass_en;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       in_valid     <= 1'b0;
       in_tag       <= '0;
@@ -174,7 +212,7 @@
   logic [11:0]         mid_fy;
   logic [2:0]          mid_keep;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       mid_valid <= 1'b0;
       mid_tag   <= '0;
@@ -228,7 +266,7 @@
   logic [11:0]         blend_left  [3];
   logic [11:0]         blend_right [3];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       blend_valid <= 1'b0;
       blend_tag   <= '0;
@@ -264,7 +302,7 @@
   end
 
   // Output register
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
       out_tag   <= '0;
@@ -276,4 +314,22 @@
     end
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // A closed gate may stop only registers that would load their own value
+  assert property (@(posedge clk) disable iff (!rst_n) !(pipe_enable | scan_en) |->
+                   {px_valid, px_tag, px_cur, px_prev, px_bound, px_od_on, px_bypass_en,
+                    in_valid, in_tag, in_cur, in_prev[19:16], in_prev[11:8], in_prev[3:0], keep_cur,
+                    mid_valid, mid_tag, mid_cur, mid_fy, mid_keep,
+                    left_value[0], left_value[1], left_value[2], right_value[0], right_value[1], right_value[2],
+                    blend_valid, blend_tag, result} ===
+                   {in_valid, in_tag, in_cur, in_prev, in_bound, in_od_on, in_bypass_en,
+                    mid_valid, mid_tag, mid_cur, mid_fy, mid_keep,
+                    blend_valid, blend_tag, blend_cur, blend_fy, blend_keep,
+                    blend_left[0], blend_left[1], blend_left[2], blend_right[0], blend_right[1], blend_right[2],
+                    out_valid, out_tag, out_pixel})
+    else $error("overdrive: a register behind the closed pipeline gate would change");
+
 endmodule
diff -ruN a/rtl/pixel_unpack.sv b/rtl/pixel_unpack.sv
--- a/rtl/pixel_unpack.sv
+++ b/rtl/pixel_unpack.sv
@@ -7,7 +7,9 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
+  input  logic         head_valid,
   input  fifo_entry_t  head_entry,
   input  logic         load,
   output logic         path_ready,
@@ -23,6 +25,7 @@
   input  logic [6:0]   dec_bound,
 
   output logic         pix_valid,
+  output logic         pix_load,
   output logic [23:0]  pix_data,
   output logic [23:0]  pix_prev,
   output logic [6:0]   pix_bound,
@@ -36,6 +39,28 @@
 );
 
   // --------------------------------------------------------------------------
+  // Clock gate
+  // --------------------------------------------------------------------------
+
+  // Every register here holds unless an entry waits at the FIFO head, an
+  // entry or pixel is in the unit, or a decoded group arrives. A load,
+  // FRAME_START and a clear of the path all need one of these, except a
+  // clear with the unpack phase away from 0.
+  logic        entry_valid;
+  logic [1:0]  phase;
+  logic        busy;
+  logic        gated_clk;
+
+  assign busy = head_valid | entry_valid | pix_valid | pix_load | dec_valid | (phase != 2'd0);
+
+  tcon_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (busy),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  // --------------------------------------------------------------------------
   // FIFO read register and unpacking
   // --------------------------------------------------------------------------
 
@@ -43,11 +68,9 @@
   // entry, phase 1 pixel 1 from the held byte and the second entry, phase 2
   // pixel 2 from the held word and the third entry, and phase 3 pixel 3
   // from the third entry, which phase 2 leaves in the read register.
-  logic        entry_valid;
   logic [15:0] entry_word0;
   logic [15:0] entry_word1;
   logic [15:0] held;
-  logic [1:0]  phase;
   logic        consume;
   logic [23:0] unpacked;
 
@@ -63,7 +86,7 @@
     endcase
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       entry_valid <= 1'b0;
       entry_word0 <= '0;
@@ -107,7 +130,7 @@
   assign group_first = (next_x[2:0] == 3'd0);
   assign group_last  = (next_x[2:0] == 3'd7);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       next_x    <= '0;
       next_y    <= '0;
@@ -156,7 +179,7 @@
   assign prefetch_bank    = frame_start ? 3'd0 : fetch_bank;
   assign prefetch_addr    = frame_start ? 11'd0 : fetch_addr;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_bank <= '0;
       fetch_addr <= '0;
@@ -173,7 +196,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       prev_next   <= '0;
       bound_next  <= '0;
@@ -195,9 +218,10 @@
   // Pixel register
   // --------------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       pix_valid   <= 1'b0;
+      pix_load    <= 1'b0;
       pix_data    <= '0;
       pix_prev    <= '0;
       pix_bound   <= '0;
@@ -210,6 +234,7 @@
       pix_lb_addr <= '0;
     end else begin
       pix_valid <= entry_valid & ~path_clear;
+      pix_load  <= entry_valid;
       if (entry_valid) begin
         pix_data    <= unpacked;
         pix_od_on   <= (next_y < od_lines);
@@ -230,4 +255,13 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+
+  assert property (@(posedge clk) disable iff (!rst_n) !(busy | scan_en) |->
+                   !(load | frame_start | (path_clear & (phase != 2'd0)) | entry_valid | dec_valid |
+                     pix_valid | pix_load))
+    else $error("pixel_unpack: a register behind the closed clock gate would change");
+
 endmodule
diff -ruN a/rtl/tcon_core.sv b/rtl/tcon_core.sv
--- a/rtl/tcon_core.sv
+++ b/rtl/tcon_core.sv
@@ -102,6 +102,7 @@
   link_fifo u_link_fifo (
     .link_clk             (link_clk_tree),
     .link_rst_n           (link_rst_n),
+    .scan_en              (scan_en),
     .wr_en                (fifo_write),
     .wr_entry             (fifo_write_entry),
     .wr_count             (fifo_count),
@@ -291,6 +292,7 @@
   logic [9:0]   scan_wr_addr;
   logic [23:0]  scan_wr_data;
   logic         pix_valid;
+  logic         pix_load;
   logic [23:0]  pix_data;
   logic [23:0]  pix_prev;
   logic [6:0]   pix_bound;
@@ -356,6 +358,8 @@
   pixel_unpack u_pixel_unpack (
     .clk              (core_clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
+    .head_valid       (head_valid),
     .head_entry       (head_entry),
     .load             (load),
     .path_ready       (path_ready),
@@ -369,6 +373,7 @@
     .dec_pixels       (prev_dec_pixels),
     .dec_bound        (prev_dec_bound),
     .pix_valid        (pix_valid),
+    .pix_load         (pix_load),
     .pix_data         (pix_data),
     .pix_prev         (pix_prev),
     .pix_bound        (pix_bound),
@@ -388,6 +393,7 @@
   frame_encoder u_frame_encoder (
     .clk       (core_clk),
     .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
     .pix_valid (pix_valid),
     .pix_data  (pix_data),
     .pix_index (pix_index),
@@ -421,6 +427,8 @@
   frame_decoder u_prev_decoder (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .rd_valid   (rd_valid),
     .word_valid (prev_word_valid),
     .word       (rd_word),
     .dec_valid  (prev_dec_valid),
@@ -431,6 +439,8 @@
   frame_decoder u_scan_decoder (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .rd_valid   (rd_valid),
     .word_valid (scan_word_valid),
     .word       (rd_word),
     .dec_valid  (scan_dec_valid),
@@ -448,6 +458,7 @@
     .scan_en      (scan_en),
     .bist_active  (bist_active),
     .px_valid     (pix_valid),
+    .px_load      (pix_load),
     .px_cur       (pix_data),
     .px_prev      (pix_prev),
     .px_bound     (pix_bound),
@@ -474,6 +485,7 @@
     .scan_en      (scan_en),
     .bist_active  (bist_active),
     .px_valid     (pix_valid),
+    .px_load      (pix_load),
     .px_data      (pix_data),
     .px_x         (pix_x),
     .px_y         (pix_y),
