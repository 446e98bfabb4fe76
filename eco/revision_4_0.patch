Release 4.0: base-layer revision 4 and metal revision 0.

REVISION reads 0x0040 on the new base masks of the production test
revision. The RTL constant and the testbench's REVISION constant change;
no other line of the testbench does. Applied to release 3.0's copy.

diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -83,7 +83,7 @@
   localparam logic [15:0] CHIP_ID             = 16'h7C0D;
   localparam logic [8:0]  VTOTAL_RESET        = 9'd268;
   localparam logic [7:0]  VACTIVE_RESET       = 8'd240;
-  localparam logic [3:0]  BASE_REVISION       = 4'd3;
+  localparam logic [3:0]  BASE_REVISION       = 4'd4;
   localparam logic [3:0]  METAL_REVISION      = 4'd0;
 
   // ==========================================================================
diff -ru a/tb/tcon_tb.sv b/tb/tcon_tb.sv
--- a/tb/tcon_tb.sv
+++ b/tb/tcon_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [15:0] CMD_BIST_START = 16'h0008;
 
   // Revision of release 1.2
-  localparam logic [15:0] REVISION = 16'h0030;
+  localparam logic [15:0] REVISION = 16'h0040;
 
   localparam int ST_STORE_VALID = 0;
   localparam int ST_BIST_BUSY   = 2;
