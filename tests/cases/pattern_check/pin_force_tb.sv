// ----------------------------------------------------------------------------
// pin_force_tb.sv   Pin faults reach their own pin alone
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pin_force_tb;

  logic a = 1'b0;
  logic b = 1'b1;
  wire  y1;
  wire  y2;
  int   errors = 0;

  fanout_pair dut (
    .a  (a),
    .b  (b),
    .y1 (y1),
    .y2 (y2)
  );

  `include "pattern_faults.svh"

  task automatic expect_outputs(string step, logic first, logic second);
    #1;
    if (y1 !== first || y2 !== second) begin
      $display("pin_force: %s gives y1 %b y2 %b, not %b %b", step, y1, y2, first, second);
      errors++;
    end else begin
      $display("pin_force: %s gives y1 %b y2 %b", step, y1, y2);
    end
  endtask

  initial begin
    expect_outputs("no fault", 1'b1, 1'b1);

    // Input pin of g1 alone
    fault_apply(0, 1'b1);
    expect_outputs("g1.cell$a/A stuck at 1", 1'b0, 1'b1);
    if (fault_sample(0) !== 1'b1 || dut.n !== 1'b0) begin
      $display("pin_force: the pin reads %b and the net %b under the fault", fault_sample(0), dut.n);
      errors++;
    end
    fault_clear(0);
    expect_outputs("g1.cell$a/A released", 1'b1, 1'b1);

    // The simulator's own force on a pin that was not moved, for comparison
    force dut.g2.A = 1'b1;
    #1;
    $display("pin_force: the simulator's force on g2/A itself gives y1 %b y2 %b, net n %b", y1, y2, dut.n);
    release dut.g2.A;

    // Output pin and net: every load follows
    a = 1'b1;
    expect_outputs("a high", 1'b0, 1'b0);
    fault_apply(1, 1'b0);
    expect_outputs("u_drive.cell/X stuck at 0", 1'b1, 1'b1);
    fault_clear(1);
    a = 1'b0;
    fault_apply(2, 1'b1);
    expect_outputs("net n stuck at 1", 1'b0, 1'b0);
    fault_clear(2);
    expect_outputs("net n released", 1'b1, 1'b1);

    if (errors != 0) begin
      $error("pin_force: FAIL %0d steps wrong", errors);
    end else begin
      $display("pin_force: PASS, an input pin fault reaches its own pin alone");
    end
    $finish;
  end

endmodule
