Release 4.0: unit benches of the register file and the panel.

REVISION reads 0x0040. The panel takes the new test_mode input for its
line buffer wrapper and the register file for its request
synchronizer, and the benches tie both low. Applied to release 3.0's
patched copy of the benches.

diff -ru a/tests/unit/panel_tb.sv b/tests/unit/panel_tb.sv
--- a/tests/unit/panel_tb.sv
+++ b/tests/unit/panel_tb.sv
@@ -82,6 +82,7 @@
   panel dut (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .test_mode      (1'b0),
     .scan_en        (1'b0),
     .bist_active    (bist_active),
     .pnl_out_clk    (pnl_out_clk),
diff -ru a/tests/unit/spi_regs_tb.sv b/tests/unit/spi_regs_tb.sv
--- a/tests/unit/spi_regs_tb.sv
+++ b/tests/unit/spi_regs_tb.sv
@@ -103,6 +103,7 @@
   reg_file u_regs (
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
+    .test_mode           (1'b0),
     .req_toggle          (req_toggle),
     .req_write           (req_write),
     .req_addr            (req_addr),
@@ -388,7 +389,7 @@
   localparam logic [14:0] REVISION       = 15'h000D;
   localparam logic [14:0] PERCENTILE     = 15'h0010;
 
-  localparam logic [15:0] REVISION_VALUE = 16'h0030;
+  localparam logic [15:0] REVISION_VALUE = 16'h0040;
 
   logic [15:0] expect_control;
   logic [15:0] expect_vtotal;
