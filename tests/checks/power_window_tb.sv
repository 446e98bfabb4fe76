// ----------------------------------------------------------------------------
// power_window_tb.sv   Activity window of a bench run for power
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_window_tb;

  tcon_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  // The workload's window covers whole line periods of its second frame,
  // which inverts every pixel of the first, from the end of one line burst
  // to the end of another. It starts after the third burst, because the
  // first two arrive together at acceptance and the third waits for the
  // first active line. BIST's window opens once the March runs, and
  // closes well before its 20,500 cycles end.
  localparam real CORE_PERIOD_NS = 11.765;

  string   window       = "";
  string   dump_file    = "activity.vcd";
  int      skip_lines   = 3;
  int      window_lines = 2;
  int      bist_delay   = 2000;
  int      bist_cycles  = 8000;
  realtime opened       = 0;
  realtime closed       = 0;
  bit      is_open      = 1'b0;

  task automatic open_window();
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    opened  = $realtime;
    is_open = 1'b1;
  endtask

  task automatic close_window();
    closed = $realtime;
    $dumpflush;
    $display("power_window: %s from %0.1f ns to %0.1f ns (%0d core cycles)", window, opened, closed,
             longint'((closed - opened) / CORE_PERIOD_NS));
    $display("power_window: PASS");
    $finish;
  endtask

  // ==========================================================================
  // Link words seen on the pins
  // ==========================================================================

  // A control word after the 600th data word of a line ends the line, and
  // any other is a frame start
  int frame_starts = 0;
  int line_ends    = 0;
  int line_words   = 0;

  always @(posedge bench.link_clk) begin
    if (bench.link_valid === 1'b1 && bench.link_ctrl === 1'b0) begin
      line_words++;
    end else if (bench.link_valid === 1'b1 && bench.link_ctrl === 1'b1) begin
      if (line_words == 600) begin
        line_ends += (frame_starts == 2);
      end else if (bench.link_data === 16'hF5A0) begin
        frame_starts++;
      end
      line_words = 0;
    end
  end

  // ==========================================================================
  // SPI writes seen on the pins
  // ==========================================================================

  localparam logic [14:0] REG_COMMAND    = 15'h0002;
  localparam int          CMD_BIST_START = 3;

  logic [31:0] spi_shift;
  int          spi_bits;
  bit          bist_started = 1'b0;

  always @(negedge bench.spi_cs_n) begin
    spi_bits  = 0;
    spi_shift = '0;
  end

  always @(posedge bench.spi_sclk) begin
    if (bench.spi_cs_n === 1'b0) begin
      spi_shift = {spi_shift[30:0], bench.spi_mosi};
      spi_bits++;
    end
  end

  always @(posedge bench.spi_cs_n) begin
    if (spi_bits == 32 && !spi_shift[31] && spi_shift[30:16] == REG_COMMAND && spi_shift[CMD_BIST_START]) begin
      bist_started = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_dump=%s", dump_file));
    void'($value$plusargs("skip_lines=%d", skip_lines));
    void'($value$plusargs("window_lines=%d", window_lines));
    case (window)
      "workload": begin
        wait (line_ends == skip_lines);
        open_window();
        wait (line_ends == skip_lines + window_lines);
        close_window();
      end
      "bist": begin
        wait (bist_started);
        repeat (bist_delay) @(posedge bench.core_clk);
        open_window();
        repeat (bist_cycles) @(posedge bench.core_clk);
        close_window();
      end
      default: $fatal(1, "power_window: no window named '%s'", window);
    endcase
  end

  // The bench may end first, for instance on its watchdog
  final begin
    if (!is_open || closed == 0) begin
      $display("power_window: FAIL the run ended before its window closed, after %0d frame starts, %0d line ends",
               frame_starts, line_ends);
    end
  end

endmodule
