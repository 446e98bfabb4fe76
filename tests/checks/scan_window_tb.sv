// ----------------------------------------------------------------------------
// scan_window_tb.sv   Activity of the scan replay between two times
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_window_tb;

  scan_replay_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  // Absolute simulation times, as the replay prints its window figures
  real   from_ns   = -1.0;
  real   to_ns     = -1.0;
  string dump_file = "scan_window.vcd";
  bit    closed    = 1'b0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("window_dump=%s", dump_file));
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("scan_window: FAIL no window (from %0.3f ns to %0.3f ns)", from_ns, to_ns);
      $finish;
    end

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    #(to_ns - from_ns);
    $dumpflush;
    closed = 1'b1;
    $display("scan_window: from %0.3f ns to %0.3f ns", from_ns, $realtime);
    $display("scan_window: PASS");
    $finish;
  end

  // The replay may end first, for instance on its watchdog
  final begin
    if (!closed) $display("scan_window: FAIL the run ended at %0.3f ns, before its window closed", $realtime);
  end

endmodule
