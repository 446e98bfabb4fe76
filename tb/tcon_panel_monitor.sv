// ----------------------------------------------------------------------------
// tcon_panel_monitor.sv   Panel port timing checks and line capture
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcon_panel_monitor (
  input logic        pnl_clk,
  input logic [23:0] pnl_data,
  input logic        pnl_hs,
  input logic        pnl_vs,
  input logic        pnl_de
);
  import tcon_ref_pkg::*;

  localparam int H_ACTIVE = 400;
  localparam int H_TOTAL  = 440;
  localparam int HS_START = 410;
  localparam int HS_END   = 430;

  // Set by the bench
  bit  enable = 0;
  int  vactive_next = 240;
  int  vtotal_next = 268;
  real clock_period = 11.765;

  // Timing state, valid once synchronized on a frame's first active pixel
  bit  synced = 0;
  int  h;
  int  v;
  int  vactive;
  int  vtotal;

  // Captured line, handed to the bench at the end of each active line
  logic [23:0] line_pixels [WIDTH];
  int          line_number;
  int          pixel_count;
  int          lines_seen = 0;
  int          frames_seen = 0;
  event        line_done;

  int  timing_errors = 0;
  int  clocks_since_enable = 0;
  int  first_de_clock = -1;
  real last_rise = 0.0;

  task automatic timing_error(string what);
    timing_errors++;
    if (timing_errors <= 10)
      $display("ERROR panel: %s at line %0d pixel %0d (de %b hs %b vs %b data %h)", what, v, h, pnl_de, pnl_hs,
               pnl_vs, pnl_data);
  endtask

  // The panel clock may be stopped, so the bench restarts the checks directly
  function automatic void stop();
    enable = 0;
    synced = 0;
    clocks_since_enable = 0;
    first_de_clock = -1;
    last_rise = 0.0;
  endfunction

  function automatic void start();
    enable = 1;
  endfunction

  // Clock period
  always @(posedge pnl_clk) begin
    real now;
    now = $realtime;
    if (enable && last_rise > 0.0 && (now - last_rise > 12.0 * clock_period + 0.05
                                      || now - last_rise < 12.0 * clock_period - 0.05))
      timing_error($sformatf("pnl_clk period %0.3f ns", now - last_rise));
    last_rise = now;
  end

  // Outputs change after the rising edge, so they are taken at the falling edge
  always @(negedge pnl_clk) begin
    if (!enable) begin
      synced = 0;
      clocks_since_enable = 0;
      first_de_clock = -1;
      last_rise = 0.0;
    end else begin
      clocks_since_enable++;

      // Synchronize on the first active pixel of a frame
      if (!synced && pnl_de) begin
        synced      = 1;
        h           = 0;
        v           = 0;
        vactive     = vactive_next;
        vtotal      = vtotal_next;
        pixel_count = 0;
        first_de_clock = clocks_since_enable;
      end

      if (synced) begin
        bit de;
        bit hs;
        bit vs;
        de = h < H_ACTIVE && v < vactive;
        hs = h >= HS_START && h < HS_END;
        vs = v >= vactive + 2 && v < vactive + 4;
        if (pnl_de !== de)
          timing_error("pnl_de");
        if (pnl_hs !== hs)
          timing_error("pnl_hs");
        if (pnl_vs !== vs)
          timing_error("pnl_vs");
        if (!pnl_de && pnl_data !== 24'h0)
          timing_error("pnl_data not 0 outside the active area");

        if (de) begin
          line_pixels[h] = pnl_data;
          if (h == H_ACTIVE - 1) begin
            line_number = v;
            lines_seen++;
            if (v == 0)
              frames_seen++;
            -> line_done;
          end
        end

        // Advance, with the geometry registers taken at line 0
        h++;
        if (h == H_TOTAL) begin
          h = 0;
          v++;
          if (v == vtotal) begin
            v       = 0;
            vactive = vactive_next;
            vtotal  = vtotal_next;
          end
        end
      end else if (pnl_data !== 24'h0 || pnl_hs === 1'bx || pnl_vs === 1'bx)
        timing_error("pnl_data not 0 before the first frame");
    end
  end

endmodule
