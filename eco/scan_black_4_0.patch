Self-refresh scan: a black group takes the delay of a read group.

A group read from the store reaches the scan's load 1 + RD_LATENCY +
DEC_LATENCY cycles after its issue (the read request register, the store
and the decoder), while a black group for a line beyond the stored frame
went through RD_LATENCY + DEC_LATENCY stages. Both delays now come from
one READ_DELAY, which also sizes the read tag pipeline. Applied to
release 4.0's copy after the test logic patch, and to release 3.0's copy
for the comparison in function.

diff -ru a/rtl/frame_control.sv b/rtl/frame_control.sv
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -389,8 +389,10 @@
 
   // One group read every 8 cycles keeps the decoded group register free.
   // Lines beyond the stored frame are not read but written black, through
-  // a delay equal to the read and decode latency.
-  localparam int SCAN_LATENCY = RD_LATENCY + DEC_LATENCY;
+  // the same delay as a read: the read request register, the store's read
+  // latency and the decode latency.
+  localparam int READ_DELAY   = RD_LATENCY + 1;
+  localparam int SCAN_LATENCY = READ_DELAY + DEC_LATENCY;
 
   logic                    scan_zero;
   logic [SCAN_LATENCY-1:0] zero_pipe;
@@ -488,7 +490,7 @@
   // Frame store read port
   // --------------------------------------------------------------------------
 
-  logic [RD_LATENCY:0] read_is_scan;
+  logic [READ_DELAY-1:0] read_is_scan;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -500,12 +502,12 @@
       rd_en        <= (prefetch_request | (scan_issue & ~scan_zero)) & ~bist_active;
       rd_bank      <= prefetch_request ? prefetch_bank : scan_bank;
       rd_addr      <= prefetch_request ? prefetch_addr : scan_addr;
-      read_is_scan <= {read_is_scan[RD_LATENCY-1:0], scan_issue & ~scan_zero & ~prefetch_request};
+      read_is_scan <= {read_is_scan[READ_DELAY-2:0], scan_issue & ~scan_zero & ~prefetch_request};
       assert (!(prefetch_request && scan_issue));
     end
   end
 
-  assign prev_word_valid = rd_valid & ~read_is_scan[RD_LATENCY];
-  assign scan_word_valid = rd_valid & read_is_scan[RD_LATENCY];
+  assign prev_word_valid = rd_valid & ~read_is_scan[READ_DELAY-1];
+  assign scan_word_valid = rd_valid & read_is_scan[READ_DELAY-1];
 
 endmodule
