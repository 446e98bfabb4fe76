Release 3.0: unit benches of the register file and the panel.

REVISION reads 0x0030. The panel bench compares each sync pin with !==,
so that a pin at X fails the bench where != let it pass. Neither bench
instantiates a unit that the gating patch changes, so no port is added.
Applied to release 2.0's patched copy of the benches.

diff -ru a/tests/unit/panel_tb.sv b/tests/unit/panel_tb.sv
--- a/tests/unit/panel_tb.sv
+++ b/tests/unit/panel_tb.sv
@@ -242,8 +242,8 @@
       de_expected = (h < H_ACTIVE) && (v < active_lines);
       hs_expected = (h >= 410) && (h < 430);
       vs_expected = (v >= active_lines + 2) && (v < active_lines + 4);
-      if (pnl_de != (de_expected ^ polarity[2]) || pnl_hs != (hs_expected ^ polarity[0]) ||
-          pnl_vs != (vs_expected ^ polarity[1])) begin
+      if (pnl_de !== (de_expected ^ polarity[2]) || pnl_hs !== (hs_expected ^ polarity[0]) ||
+          pnl_vs !== (vs_expected ^ polarity[1])) begin
         fail($sformatf("sync at h %0d v %0d: de %b hs %b vs %b, polarity %b", h, v, pnl_de, pnl_hs, pnl_vs, polarity));
       end
       sync_checks++;
diff -ru a/tests/unit/spi_regs_tb.sv b/tests/unit/spi_regs_tb.sv
--- a/tests/unit/spi_regs_tb.sv
+++ b/tests/unit/spi_regs_tb.sv
@@ -388,7 +388,7 @@
   localparam logic [14:0] REVISION       = 15'h000D;
   localparam logic [14:0] PERCENTILE     = 15'h0010;
 
-  localparam logic [15:0] REVISION_VALUE = 16'h0020;
+  localparam logic [15:0] REVISION_VALUE = 16'h0030;
 
   logic [15:0] expect_control;
   logic [15:0] expect_vtotal;
