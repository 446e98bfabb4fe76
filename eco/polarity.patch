Release 1.2: panel sync polarity in CONTROL[4:2] and metal revision 1.

HS_INVERT, VS_INVERT and DE_INVERT are register file bits, reset by the chip
reset alone and kept through a BIST start. The panel output registers load
the launch value XOR each bit. REVISION reads 0x0011. The testbench follows
the polarity in its panel monitor, checks when a write reaches the pins, and
gains the run polarity; the reset runs set the bits before each reset.

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -17,6 +17,9 @@
   // Configuration and commands
   output logic         od_enable,
   output logic         od_bypass,
+  output logic         hs_invert,
+  output logic         vs_invert,
+  output logic         de_invert,
   output logic [8:0]   vtotal,
   output logic [7:0]   vactive,
   output logic         od_swap,
@@ -81,7 +84,7 @@
   localparam logic [8:0]  VTOTAL_RESET        = 9'd268;
   localparam logic [7:0]  VACTIVE_RESET       = 8'd240;
   localparam logic [3:0]  BASE_REVISION       = 4'd1;
-  localparam logic [3:0]  METAL_REVISION      = 4'd0;
+  localparam logic [3:0]  METAL_REVISION      = 4'd1;
 
   // ==========================================================================
   // Request sequencing
@@ -194,6 +197,9 @@
     if (!rst_n) begin
       od_enable  <= 1'b0;
       od_bypass  <= 1'b1;
+      hs_invert  <= 1'b0;
+      vs_invert  <= 1'b0;
+      de_invert  <= 1'b0;
       vtotal     <= VTOTAL_RESET;
       vactive    <= VACTIVE_RESET;
       od_swap    <= 1'b0;
@@ -204,6 +210,9 @@
       if (write_strobe && cmd_addr == ADDR_CONTROL) begin
         od_enable <= cmd_wdata[0];
         od_bypass <= cmd_wdata[1];
+        hs_invert <= cmd_wdata[2];
+        vs_invert <= cmd_wdata[3];
+        de_invert <= cmd_wdata[4];
       end else if (bist_start_next) begin
         od_enable <= 1'b0;
       end
@@ -377,7 +386,7 @@
     end else begin
       case (cmd_addr)
         ADDR_ID:             read_value = CHIP_ID;
-        ADDR_CONTROL:        read_value = {14'd0, od_bypass, od_enable};
+        ADDR_CONTROL:        read_value = {11'd0, de_invert, vs_invert, hs_invert, od_bypass, od_enable};
         ADDR_STATUS:         read_value = {6'd0, core_in_reset, link_in_reset, hist_ready, hist_valid, od_set,
                                            bist_pass, bist_done, bist_busy, link_frame, store_valid};
         ADDR_VTOTAL:         read_value = {7'd0, vtotal};
--- a/rtl/panel.sv
+++ b/rtl/panel.sv
@@ -16,6 +16,10 @@
   input  logic [7:0]  vactive,
   output logic [7:0]  frame_vactive,
 
+  input  logic        hs_invert,
+  input  logic        vs_invert,
+  input  logic        de_invert,
+
   input  logic        link_frame,
   input  logic        display_black,
 
@@ -226,7 +230,9 @@
     end
   end
 
-  // The launch registers change 6 core cycles before this clock rises
+  // The launch registers change 6 core cycles before this clock rises. The
+  // polarity bits come straight from the register file, so a CONTROL write
+  // reaches the pins at the next rising edge, in mid-frame too.
   always_ff @(posedge pnl_out_clk or negedge rst_n) begin
     if (!rst_n) begin
       pnl_data <= '0;
@@ -235,9 +241,9 @@
       pnl_de   <= 1'b0;
     end else begin
       pnl_data <= launch_data;
-      pnl_hs   <= launch_hs;
-      pnl_vs   <= launch_vs;
-      pnl_de   <= launch_de;
+      pnl_hs   <= launch_hs ^ hs_invert;
+      pnl_vs   <= launch_vs ^ vs_invert;
+      pnl_de   <= launch_de ^ de_invert;
     end
   end
 
--- a/rtl/tcon_core.sv
+++ b/rtl/tcon_core.sv
@@ -132,6 +132,9 @@
   logic [15:0]  ack_rdata;
   logic         od_enable;
   logic         od_bypass;
+  logic         hs_invert;
+  logic         vs_invert;
+  logic         de_invert;
   logic [8:0]   vtotal;
   logic [7:0]   vactive;
   logic         od_swap;
@@ -187,6 +190,9 @@
     .ack_rdata           (ack_rdata),
     .od_enable           (od_enable),
     .od_bypass           (od_bypass),
+    .hs_invert           (hs_invert),
+    .vs_invert           (vs_invert),
+    .de_invert           (de_invert),
     .vtotal              (vtotal),
     .vactive             (vactive),
     .od_swap             (od_swap),
@@ -500,6 +506,9 @@
     .vtotal         (vtotal),
     .vactive        (vactive),
     .frame_vactive  (frame_vactive),
+    .hs_invert      (hs_invert),
+    .vs_invert      (vs_invert),
+    .de_invert      (de_invert),
     .link_frame     (link_frame),
     .display_black  (display_black),
     .link_wr_valid  (od_valid),
--- a/tb/tcon_panel_monitor.sv
+++ b/tb/tcon_panel_monitor.sv
@@ -24,6 +24,15 @@
   int  vtotal_next = 268;
   real clock_period = 11.765;
 
+  // Polarity of {de, vs, hs} as CONTROL[4:2] sets it. While a CONTROL write
+  // is in flight each changed pin may show either polarity, but once it has
+  // shown the new one it must keep it.
+  logic [2:0] invert = '0;
+  logic [2:0] invert_next = '0;
+  bit         invert_changing = 0;
+  logic [2:0] invert_switched = '0;
+  real        switch_rise [3];
+
   // Timing state, valid once synchronized on a frame's first active pixel
   bit  synced = 0;
   int  h;
@@ -43,6 +52,7 @@
   int  clocks_since_enable = 0;
   int  first_de_clock = -1;
   real last_rise = 0.0;
+  real last_change = 0.0;
 
   task automatic timing_error(string what);
     timing_errors++;
@@ -64,13 +74,56 @@
     enable = 1;
   endfunction
 
-  // Clock period
+  // Around a CONTROL write
+  function automatic void polarity_change(logic [2:0] next);
+    invert_next     = next;
+    invert_changing = 1;
+    invert_switched = '0;
+    foreach (switch_rise[k])
+      switch_rise[k] = -1.0;
+  endfunction
+
+  function automatic void polarity_settle();
+    invert          = invert_next;
+    invert_changing = 0;
+  endfunction
+
+  // The chip reset clears the bits
+  function automatic void polarity_reset();
+    invert          = '0;
+    invert_next     = '0;
+    invert_changing = 0;
+  endfunction
+
+  // Expected pin level from the timing, at the polarity in force
+  task automatic check_pin(int k, string name, logic pin, bit level);
+    if (invert_changing && invert_next[k] != invert[k]) begin
+      if (pin === (level ^ invert_next[k])) begin
+        if (!invert_switched[k])
+          switch_rise[k] = last_rise;
+        invert_switched[k] = 1;
+      end else if (pin !== (level ^ invert[k]))
+        timing_error(name);
+      else if (invert_switched[k])
+        timing_error($sformatf("%s back at its old polarity", name));
+    end else if (pin !== (level ^ invert[k]))
+      timing_error(name);
+  endtask
+
+  always @(pnl_hs or pnl_vs or pnl_de)
+    last_change = $realtime;
+
+  // Clock period, and sync pins that change only at its rising edge. A change
+  // in this time step may come before or after this block, so it is left to
+  // the next edge.
   always @(posedge pnl_clk) begin
     real now;
     now = $realtime;
     if (enable && last_rise > 0.0 && (now - last_rise > 12.0 * clock_period + 0.05
                                       || now - last_rise < 12.0 * clock_period - 0.05))
       timing_error($sformatf("pnl_clk period %0.3f ns", now - last_rise));
+    if (enable && last_rise > 0.0 && last_change > last_rise + 1.0 && last_change < now - 0.5)
+      timing_error($sformatf("sync pin changed %0.3f ns after a rising edge of pnl_clk", last_change - last_rise));
     last_rise = now;
   end
 
@@ -84,8 +137,9 @@
     end else begin
       clocks_since_enable++;
 
-      // Synchronize on the first active pixel of a frame
-      if (!synced && pnl_de) begin
+      // Synchronize on the first active pixel of a frame, never while the
+      // polarity of DE is in doubt
+      if (!synced && !invert_changing && (pnl_de ^ invert[2]) === 1'b1) begin
         synced      = 1;
         h           = 0;
         v           = 0;
@@ -102,13 +156,10 @@
         de = h < H_ACTIVE && v < vactive;
         hs = h >= HS_START && h < HS_END;
         vs = v >= vactive + 2 && v < vactive + 4;
-        if (pnl_de !== de)
-          timing_error("pnl_de");
-        if (pnl_hs !== hs)
-          timing_error("pnl_hs");
-        if (pnl_vs !== vs)
-          timing_error("pnl_vs");
-        if (!pnl_de && pnl_data !== 24'h0)
+        check_pin(2, "pnl_de", pnl_de, de);
+        check_pin(1, "pnl_vs", pnl_vs, vs);
+        check_pin(0, "pnl_hs", pnl_hs, hs);
+        if (!de && pnl_data !== 24'h0)
           timing_error("pnl_data not 0 outside the active area");
 
         if (de) begin
--- a/tb/tcon_spi_master.sv
+++ b/tb/tcon_spi_master.sv
@@ -16,9 +16,10 @@
   localparam real MOSI_DELAY  = 20.0;
   localparam real CS_GAP      = 200.0;
 
-  bit busy = 0;
-  int transfers = 0;
-  int miso_violations = 0;
+  bit  busy = 0;
+  int  transfers = 0;
+  int  miso_violations = 0;
+  real last_edge_ns = 0.0;
 
   initial begin
     spi_sclk = 1'b0;
@@ -57,6 +58,8 @@
       else
         check_idle_miso(i);
       spi_sclk = 1'b1;
+      if (i == clocks)
+        last_edge_ns = $realtime;
       #(MOSI_DELAY);
       spi_mosi = (i < clocks) ? bits[39 - i] : 1'b0;
       #(HALF_PERIOD - MOSI_DELAY);
--- a/tb/tcon_tb.sv
+++ b/tb/tcon_tb.sv
@@ -33,8 +33,8 @@
   localparam logic [15:0] CMD_CORE_RESET = 16'h0004;
   localparam logic [15:0] CMD_BIST_START = 16'h0008;
 
-  // Revision of release 1.1
-  localparam logic [15:0] REVISION = 16'h0010;
+  // Revision of release 1.2
+  localparam logic [15:0] REVISION = 16'h0011;
 
   localparam int ST_STORE_VALID = 0;
   localparam int ST_BIST_BUSY   = 2;
@@ -44,6 +44,14 @@
   // Workload figures from the specification
   localparam longint FRAME_LINK_CYCLES_LIMIT = 144000;
 
+  // A CONTROL write executes at the 4th or 5th core clock edge after the 32nd SCLK edge, and each pin takes its
+  // new polarity at the first panel clock edge after that, within 12 more core cycles. In simulation the panel
+  // clock comes from a register on the core clock, so a panel clock edge made by the executing edge can already
+  // load the new polarity. That edge is accepted here, and its old polarity is left to the hold check of the
+  // panel outputs.
+  localparam int POLARITY_EXECUTE_CYCLE = 4;
+  localparam int POLARITY_LAST_CYCLE    = 17;
+
   // ==========================================================================
   // Chip and bench models
   // ==========================================================================
@@ -396,7 +404,15 @@
   // ==========================================================================
 
   task automatic reg_write(logic [14:0] address, logic [15:0] data);
+    logic [2:0] polarity;
+    bit         polarity_changed;
+    polarity         = u_panel.invert;
+    polarity_changed = address == REG_CONTROL && data[4:2] != polarity;
+    if (polarity_changed)
+      u_panel.polarity_change(data[4:2]);
     u_spi.write(address, data);
+    if (polarity_changed)
+      polarity_settle(polarity, data[4:2]);
     case (address)
       REG_CONTROL: begin
         model.od_enable = data[0];
@@ -417,6 +433,36 @@
     endcase
   endtask
 
+  // Two panel clocks after the write, once the monitor has sampled the new polarity, each changed pin must have
+  // turned at one rising edge of pnl_clk within the expected time
+  task automatic polarity_settle(logic [2:0] previous, logic [2:0] next);
+    string names [3] = '{"pnl_hs", "pnl_vs", "pnl_de"};
+    real   edge_ns;
+    real   earliest_ns;
+    real   latest_ns;
+    bit    watched;
+    edge_ns     = u_spi.last_edge_ns;
+    earliest_ns = edge_ns + (POLARITY_EXECUTE_CYCLE - 1) * core_period;
+    latest_ns   = edge_ns + POLARITY_LAST_CYCLE * core_period + 0.1;
+    watched     = u_panel.enable && u_panel.synced;
+    #(24.0 * core_period);
+    watched     = watched && u_panel.enable && u_panel.synced;
+    u_panel.polarity_settle();
+    if (!watched)
+      return;
+    for (int k = 0; k < 3; k++)
+      if (previous[k] != next[k]) begin
+        if (u_panel.switch_rise[k] < 0.0)
+          error($sformatf("%s did not change polarity after the CONTROL write", names[k]));
+        else if (u_panel.switch_rise[k] <= earliest_ns || u_panel.switch_rise[k] > latest_ns)
+          error($sformatf("%s changed polarity at %0.1f ns, %0.1f ns after the write's last SCLK edge", names[k],
+                          u_panel.switch_rise[k], u_panel.switch_rise[k] - edge_ns));
+        else
+          $display("NOTE %s changed polarity %0.1f ns after the write's last SCLK edge", names[k],
+                   u_panel.switch_rise[k] - edge_ns);
+      end
+  endtask
+
   task automatic reg_read(logic [14:0] address, output logic [15:0] data);
     u_spi.read(address, data);
   endtask
@@ -534,6 +580,7 @@
     model.reset();
     u_panel.vactive_next = 240;
     u_panel.vtotal_next  = 268;
+    u_panel.polarity_reset();
     checked_line         = -1;
     u_panel.start();
     @(posedge core_clk);
@@ -789,7 +836,9 @@
     frame[0] = u_link.send_frame(MIXED, 32'd6, 0, 4, -1, 1);
     frame[1] = u_link.send_frame(MIXED, 32'd7, 0, 4);
     start_small(4, 9);
-    reg_write(REG_CONTROL, 16'h0000);
+
+    // All three polarity bits set, which the link and core resets keep and the chip reset clears
+    reg_write(REG_CONTROL, 16'h001C);
     wait_shown(frame[0]);
     wait_line(0);
 
@@ -805,7 +854,10 @@
       // The panel keeps its timing, and the frame in progress turns black at the underrun
       tolerate(1);
       fork
-        u_spi.write(REG_COMMAND, CMD_LINK_RESET);
+        begin
+          u_spi.write(REG_COMMAND, CMD_LINK_RESET);
+          reg_expect(REG_CONTROL, 16'h001C, "CONTROL at the first access after the link reset");
+        end
         begin
           expect_within(10.0, "link_rclk to stop");
           while (u_link.clears <= clears)
@@ -820,12 +872,25 @@
       // The panel restarts its timing, so the monitor takes it up again at the next frame
       u_panel.stop();
       fork
-        u_spi.write(REG_COMMAND, CMD_CORE_RESET);
+        begin
+          u_spi.write(REG_COMMAND, CMD_CORE_RESET);
+          reg_expect(REG_CONTROL, 16'h001C, "CONTROL at the first access after the core reset");
+        end
         begin
           expect_within(10.0, "link_rclk to stop");
           while (u_link.clears <= clears)
             @(posedge link_clk);
           check_outputs_low("core reset", 0);
+          if (pnl_clk !== 1'b0)
+            error("core reset: pnl_clk not low");
+
+          // The first panel clock edge after the reset loads the bits, the pins' inactive level
+          expect_within(10.0, "pnl_clk after the core reset");
+          @(posedge pnl_clk);
+          #1;
+          if ({pnl_de, pnl_vs, pnl_hs} !== 3'b111)
+            error($sformatf("first pnl_clk edge after the core reset: de %b vs %b hs %b, expected 1 1 1", pnl_de,
+                            pnl_vs, pnl_hs));
         end
       join
       check_rclk_stop("core reset", stops, 16.0 * core_period);
@@ -839,6 +904,7 @@
       #300;
       check_outputs_low("chip reset", 1);
       model.reset();
+      u_panel.polarity_reset();
       u_panel.vactive_next = 240;
       u_panel.vtotal_next  = 268;
       checked_line         = -1;
@@ -867,11 +933,11 @@
         error("the link frame in progress was not aborted by the link reset");
       reg_expect(REG_ABORT_COUNT, 16'd1, "aborted frames");
       reg_expect(REG_FRAME_COUNT, 16'd3, "accepted frames");
-      reg_expect(REG_CONTROL, 16'h0000, "CONTROL kept through link reset");
+      reg_expect(REG_CONTROL, 16'h001C, "CONTROL kept through link reset");
     end else if (which == "core") begin
       reg_expect(REG_FRAME_COUNT, 16'd3, "accepted frames");
       reg_expect(REG_VTOTAL, 16'd9, "VTOTAL kept through core reset");
-      reg_expect(REG_CONTROL, 16'h0000, "CONTROL kept through core reset");
+      reg_expect(REG_CONTROL, 16'h001C, "CONTROL kept through core reset");
     end else
       reg_expect(REG_FRAME_COUNT, 16'd1, "accepted frames since reset");
     reg_expect(REG_STATUS, 16'h0001, "status after recovery", 16'h0305);
@@ -989,9 +1055,9 @@
     reg_expect(15'h7FFF, 16'd0, "unmapped");
 
     // Read and write, with the unused bits
-    u_spi.write(REG_CONTROL, 16'hFFFF);
-    reg_expect(REG_CONTROL, 16'h0003, "CONTROL written");
-    u_spi.write(REG_CONTROL, 16'h0000);
+    reg_write(REG_CONTROL, 16'hFFFF);
+    reg_expect(REG_CONTROL, 16'h001F, "CONTROL written");
+    reg_write(REG_CONTROL, 16'h0000);
     reg_expect(REG_CONTROL, 16'h0000, "CONTROL cleared");
     reg_write(REG_CONTROL, 16'h0002);
     u_spi.write(REG_VTOTAL, 16'hFFFF);
@@ -1108,6 +1174,77 @@
     end_checks();
   endtask
 
+  // Each polarity write starts 5 core cycles later in the panel clock period than the one before, so that the
+  // writes execute at most of its 12 phases
+  int polarity_phase = 0;
+
+  task automatic polarity_write(logic [15:0] data);
+    repeat (polarity_phase)
+      @(posedge core_clk);
+    polarity_phase = (polarity_phase + 5) % 12;
+    reg_write(REG_CONTROL, data);
+  endtask
+
+  // Sync polarity: reset value, each bit alone and all three over whole frames, writes in mid-line and in the
+  // sync pulses, and a BIST start, which keeps the bits
+  task automatic run_polarity();
+    int          frame;
+    logic [15:0] status;
+    logic [2:0]  settings [4] = '{3'b001, 3'b010, 3'b100, 3'b111};
+    chip_reset();
+    reg_expect(REG_CONTROL, 16'h0002, "CONTROL reset");
+    reg_expect(REG_ID, 16'h7C0D, "ID");
+    reg_expect(REG_REVISION, REVISION, "REVISION");
+    frame = u_link.send_frame(MIXED, 32'd21, 0, 4, -1, 1);
+    start_small(4, 9);
+    wait_shown(frame);
+
+    // Each setting written in vertical blanking and held over a link frame and a store frame
+    foreach (settings[i]) begin
+      polarity_write({11'd0, settings[i], 2'b10});
+      reg_expect(REG_CONTROL, {11'd0, settings[i], 2'b10}, "CONTROL read back");
+      frame = u_link.send_frame(MIXED, 32'(22 + i), i % 2, 4);
+      wait_shown(frame);
+      wait_line(3);
+    end
+
+    // All three cleared in the middle of active line 1, HS set in its pulse on line 3, then HS cleared and VS
+    // set in the VS pulse on line 6, each write ending about 24 pixel clocks after it starts
+    wait_line(0);
+    repeat (40 + 200 - 24)
+      @(negedge pnl_clk);
+    polarity_write(16'h0002);
+    wait_line(2);
+    repeat (40 + 415 - 24)
+      @(negedge pnl_clk);
+    polarity_write(16'h0006);
+    wait_line(3);
+    repeat (40 + 2 * 440 + 200 - 24)
+      @(negedge pnl_clk);
+    polarity_write(16'h000A);
+    reg_expect(REG_CONTROL, 16'h000A, "CONTROL after the writes in mid-frame");
+    wait_frames(1);
+
+    // A BIST start clears the overdrive enable and keeps the polarity, which the panel timing shows throughout
+    wait_line(3);
+    polarity_write(16'h001F);
+    tolerate(1);
+    reg_write(REG_COMMAND, CMD_BIST_START);
+    model.bist();
+    reg_expect(REG_STATUS, 16'h0004, "status while BIST runs", 16'h001C);
+    reg_expect(REG_CONTROL, 16'h001E, "CONTROL after a BIST start");
+    expect_within(2000.0, "end of BIST");
+    do begin
+      #10000;
+      reg_read(REG_STATUS, status);
+    end while (!status[ST_BIST_DONE]);
+    if (!status[ST_BIST_PASS])
+      error($sformatf("status 0x%04h after BIST: expected pass", status));
+    reg_expect(REG_CONTROL, 16'h001E, "CONTROL after BIST");
+    wait_frames(2);
+    end_checks();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1132,6 +1269,7 @@
       "abort":        run_abort();
       "spi":          run_spi();
       "errors":       run_errors();
+      "polarity":     run_polarity();
       default:        error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=self_refresh",
       "+test=spi",
       "+test=errors",
-      "+test=abort"
+      "+test=abort",
+      "+test=polarity"
     ]
   },
   "spec": "doc/spec.rst",
