// ----------------------------------------------------------------------------
// activity_window_tb.sv   Activity of a bench run between two times
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module activity_window_tb;

  tcon_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  // The times are absolute simulation times, as sign-off counts its power
  // window, so the dump starts at from_ns and ends at to_ns exactly
  real   from_ns   = -1.0;
  real   to_ns     = -1.0;
  string dump_file = "activity.vcd";
  bit    closed    = 1'b0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("window_dump=%s", dump_file));
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("activity_window: FAIL no window (from %0.1f ns to %0.1f ns)", from_ns, to_ns);
      $finish;
    end

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    #(to_ns - from_ns);
    $dumpflush;
    closed = 1'b1;
    $display("activity_window: from %0.1f ns to %0.1f ns", from_ns, $realtime);
    $display("activity_window: PASS");
    $finish;
  end

  // The bench may end first, for instance on its watchdog
  final begin
    if (!closed) begin
      $display("activity_window: FAIL the run ended at %0.1f ns, before its window closed", $realtime);
    end
  end

endmodule
