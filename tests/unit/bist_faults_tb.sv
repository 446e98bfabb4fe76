// ----------------------------------------------------------------------------
// bist_faults_tb.sv   Memory BIST against injected SRAM cell faults
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_faults_tb;
  import bist_fault_pkg::*;

  localparam real CORE_PERIOD = 11.765;
  localparam real LINK_PERIOD = 11.429;

  // March C- takes 10 operations on each of 2048 addresses
  localparam real RUN_NS = (10 * 2048 + 9) * CORE_PERIOD;

  localparam logic [14:0] ADDR_COMMAND   = 15'h0002;
  localparam logic [14:0] ADDR_STATUS    = 15'h0003;
  localparam logic [14:0] ADDR_BIST_FAIL = 15'h000A;
  localparam logic [14:0] ADDR_OD_TABLE  = 15'h1000;

  localparam logic [15:0] BIST_START = 16'h0008;
  localparam int          BIST_BUSY  = 2;
  localparam int          BIST_DONE  = 3;
  localparam int          BIST_PASS  = 4;

  localparam int MACROS = 11;

  // ==========================================================================
  // Clocks and the core
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        link_credit;
  logic        link_rclk;
  logic        pnl_clk;
  logic [23:0] pnl_data;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;

  tcon_core dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .link_clk    (link_clk),
    .link_data   (16'd0),
    .link_valid  (1'b0),
    .link_ctrl   (1'b0),
    .link_credit (link_credit),
    .link_rclk   (link_rclk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .pnl_clk     (pnl_clk),
    .pnl_data    (pnl_data),
    .pnl_hs      (pnl_hs),
    .pnl_vs      (pnl_vs),
    .pnl_de      (pnl_de)
  );

  tcon_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Macro instances
  // ==========================================================================

  // Instances 0 to 5 are the frame store banks, 6 to 8 the overdrive
  // tables g_table[0..2], 9 the histogram and 10 the line buffer.
  string instance_name [MACROS] = '{"bank 0", "bank 1", "bank 2", "bank 3", "bank 4", "bank 5",
                                    "g_table[0]", "g_table[1]", "g_table[2]", "histogram", "line buffer"};

  // BIST_FAIL bit of each instance. The tables' bits are found from their
  // colours by an OD_TABLE write, see find_table_colours.
  int fail_bit [MACROS] = '{0, 1, 2, 3, 4, 5, -1, -1, -1, 9, 10};

  task automatic set_fault(input int index, input fault_t fault);
    case (index)
      0:  dut.u_frame_store.g_bank[0].u_bank.g_2048x64.u_macro.u_array.set_fault(fault);
      1:  dut.u_frame_store.g_bank[1].u_bank.g_2048x64.u_macro.u_array.set_fault(fault);
      2:  dut.u_frame_store.g_bank[2].u_bank.g_2048x64.u_macro.u_array.set_fault(fault);
      3:  dut.u_frame_store.g_bank[3].u_bank.g_2048x64.u_macro.u_array.set_fault(fault);
      4:  dut.u_frame_store.g_bank[4].u_bank.g_2048x64.u_macro.u_array.set_fault(fault);
      5:  dut.u_frame_store.g_bank[5].u_bank.g_2048x64.u_macro.u_array.set_fault(fault);
      6:  dut.u_overdrive.g_table[0].u_table.g_512x32.u_macro.u_array.set_fault(fault);
      7:  dut.u_overdrive.g_table[1].u_table.g_512x32.u_macro.u_array.set_fault(fault);
      8:  dut.u_overdrive.g_table[2].u_table.g_512x32.u_macro.u_array.set_fault(fault);
      9:  dut.u_dimming.u_histogram.g_512x32.u_macro.u_array.set_fault(fault);
      10: dut.u_panel.u_line_buffer.g_1024x32.u_macro.u_array.set_fault(fault);
      default: $fatal(1, "no macro instance %0d", index);
    endcase
  endtask

  task automatic clear_fault(input int index);
    set_fault(index, no_fault());
  endtask

  function automatic int fault_hits(input int index);
    case (index)
      0:  return dut.u_frame_store.g_bank[0].u_bank.g_2048x64.u_macro.u_array.fault_hits;
      1:  return dut.u_frame_store.g_bank[1].u_bank.g_2048x64.u_macro.u_array.fault_hits;
      2:  return dut.u_frame_store.g_bank[2].u_bank.g_2048x64.u_macro.u_array.fault_hits;
      3:  return dut.u_frame_store.g_bank[3].u_bank.g_2048x64.u_macro.u_array.fault_hits;
      4:  return dut.u_frame_store.g_bank[4].u_bank.g_2048x64.u_macro.u_array.fault_hits;
      5:  return dut.u_frame_store.g_bank[5].u_bank.g_2048x64.u_macro.u_array.fault_hits;
      6:  return dut.u_overdrive.g_table[0].u_table.g_512x32.u_macro.u_array.fault_hits;
      7:  return dut.u_overdrive.g_table[1].u_table.g_512x32.u_macro.u_array.fault_hits;
      8:  return dut.u_overdrive.g_table[2].u_table.g_512x32.u_macro.u_array.fault_hits;
      9:  return dut.u_dimming.u_histogram.g_512x32.u_macro.u_array.fault_hits;
      10: return dut.u_panel.u_line_buffer.g_1024x32.u_macro.u_array.fault_hits;
      default: return -1;
    endcase
  endfunction

  function automatic int table_writes(input int index);
    case (index)
      6:  return dut.u_overdrive.g_table[0].u_table.g_512x32.u_macro.u_array.port_a_writes;
      7:  return dut.u_overdrive.g_table[1].u_table.g_512x32.u_macro.u_array.port_a_writes;
      8:  return dut.u_overdrive.g_table[2].u_table.g_512x32.u_macro.u_array.port_a_writes;
      default: return -1;
    endcase
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef struct {
    string  name;
    int     index;
    fault_t fault;
    bit     second_clean;
  } bist_case_t;

  bist_case_t cases [$];
  int         errors = 0;
  int         misses = 0;
  string      results [$];

  function automatic fault_t make_fault(input fault_kind_t kind, input int address, input int bit_index);
    fault_t fault;
    fault           = no_fault();
    fault.kind      = kind;
    fault.address   = address;
    fault.bit_index = bit_index;
    return fault;
  endfunction

  // Four fault kinds at the first and the last address of each macro kind.
  // The rising write is blocked at address 0 and the falling one at the
  // last address. A coupling pair joins address 0 and the last address,
  // with the victim at the address under test.
  task automatic add_macro_kind(input string kind_name, input int depth, input int width, input int instances [$]);
    int         count;
    int         address;
    int         bit_index;
    fault_t     fault;
    string      where;
    bist_case_t entry;

    count = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int end_index = 0; end_index < 2; end_index++) begin
        address   = end_index ? depth - 1 : 0;
        bit_index = end_index ? width - 1 : 0;
        where     = $sformatf("%0d bit %0d", address, bit_index);
        case (kind)
          0: begin
            fault = make_fault(FAULT_STUCK_0, address, bit_index);
            where = {"stuck-at-0 ", where};
          end
          1: begin
            fault = make_fault(FAULT_STUCK_1, address, bit_index);
            where = {"stuck-at-1 ", where};
          end
          2: begin
            fault        = make_fault(FAULT_TRANSITION, address, bit_index);
            fault.rising = !end_index;
            where        = {fault.rising ? "rise blocked " : "fall blocked ", where};
          end
          default: begin
            fault                   = make_fault(FAULT_COUPLING, address, bit_index);
            fault.aggressor_address = end_index ? 0 : depth - 1;
            fault.aggressor_bit     = width / 2;
            fault.effect            = end_index ? EFFECT_FORCE_0 : EFFECT_FLIP;
            where = $sformatf("%s from %0d bit %0d to %s", end_index ? "forced 0" : "flipped",
                              fault.aggressor_address, fault.aggressor_bit, where);
          end
        endcase
        entry.index        = instances[count % instances.size()];
        entry.name         = $sformatf("%s %s: %s", kind_name, instance_name[entry.index], where);
        entry.fault        = fault;
        entry.second_clean = 1'b0;
        cases.push_back(entry);
        count++;
      end
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read_register(input logic [14:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
  endtask

  // Each OD_TABLE colour must write exactly one table instance, which then
  // owns that colour's BIST_FAIL bit (6 red, 7 green, 8 blue).
  task automatic find_table_colours();
    int writes_before [MACROS];
    int written;

    for (int colour = 0; colour < 3; colour++) begin
      for (int index = 6; index < 9; index++) begin
        writes_before[index] = table_writes(index);
      end
      u_spi.write(ADDR_OD_TABLE + 15'(colour * 'h200), 16'h5A5A);
      #1000;
      written = 0;
      for (int index = 6; index < 9; index++) begin
        if (table_writes(index) != writes_before[index]) begin
          fail_bit[index] = 6 + colour;
          written++;
          $display("colour %0d: table write reached %s, fail bit %0d", colour, instance_name[index], 6 + colour);
        end
      end
      if (written != 1) begin
        $error("colour %0d: table write reached %0d instances", colour, written);
        errors++;
      end
    end
    for (int index = 6; index < 9; index++) begin
      if (fail_bit[index] < 0) begin
        $error("%s holds no colour", instance_name[index]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // One BIST run
  // ==========================================================================

  task automatic run_bist(input string name, input logic [10:0] expected, input int index, output bit ok);
    logic [15:0] status;
    logic [15:0] fail_map;
    realtime     started;
    realtime     elapsed;
    int          hits;

    ok = 1'b1;
    u_spi.write(ADDR_COMMAND, BIST_START);
    started = $realtime;
    read_register(ADDR_STATUS, status);
    if (!status[BIST_BUSY] || status[BIST_DONE]) begin
      $display("ERROR %s: STATUS %04h after bist_start, busy and not done expected", name, status);
      ok = 1'b0;
    end

    while (status[BIST_BUSY] && $realtime - started < 2 * RUN_NS) begin
      read_register(ADDR_STATUS, status);
    end
    elapsed = $realtime - started;
    read_register(ADDR_BIST_FAIL, fail_map);

    if (status[BIST_BUSY] || !status[BIST_DONE]) begin
      $display("ERROR %s: STATUS %04h after %0.1f us, run not finished", name, status, elapsed / 1000.0);
      ok = 1'b0;
    end
    if (status[BIST_PASS] !== (expected == '0)) begin
      $display("ERROR %s: bist_pass %b, expected %b", name, status[BIST_PASS], expected == '0);
      ok = 1'b0;
    end
    if (fail_map !== {5'd0, expected}) begin
      $display("ERROR %s: BIST_FAIL %03h, expected %03h", name, fail_map, expected);
      ok = 1'b0;
    end

    hits = (index >= 0) ? fault_hits(index) : 0;
    if (index >= 0 && hits == 0) begin
      $display("ERROR %s: the fault never acted in the model", name);
      ok = 1'b0;
    end

    results.push_back($sformatf("%-66s  BIST_FAIL %03h  expected %03h  pass %b  hits %4d  %0.1f us  %s", name,
                                fail_map[10:0], expected, status[BIST_PASS], hits, elapsed / 1000.0,
                                ok ? "ok" : "MISS"));
    $display("%s", results[$]);
  endtask

  task automatic run_case(input bist_case_t bist_case);
    logic [10:0] expected;
    bit          ok;
    bit          clean_ok;

    reset_core();
    expected = '0;
    expected[fail_bit[bist_case.index]] = 1'b1;
    set_fault(bist_case.index, bist_case.fault);
    run_bist(bist_case.name, expected, bist_case.index, ok);
    clear_fault(bist_case.index);

    // No reset between the two runs
    if (bist_case.second_clean) begin
      run_bist({bist_case.name, ", then fault removed"}, '0, -1, clean_ok);
      ok &= clean_ok;
    end

    if (!ok) begin
      misses++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          only;
    bit          ok;
    logic [15:0] value;
    bist_case_t  pair;

    if (!$value$plusargs("case=%d", only)) begin
      only = -1;
    end

    add_macro_kind("1P 2048x64", 2048, 64, {0, 1, 2, 3, 4, 5});
    add_macro_kind("1P 512x32", 512, 32, {6, 7, 8});
    add_macro_kind("2P 512x32", 512, 32, {9});
    add_macro_kind("2P 1024x32", 1024, 32, {10});

    pair.name         = "two runs: 1P 2048x64 bank 3: stuck-at-1 1000 bit 17";
    pair.index        = 3;
    pair.fault        = make_fault(FAULT_STUCK_1, 1000, 17);
    pair.second_clean = 1'b1;
    cases.push_back(pair);

    rst_n = 1'b0;
    #200;
    reset_core();
    read_register(ADDR_BIST_FAIL, value);
    if (value !== 16'h0000) begin
      $error("BIST_FAIL %04h after reset", value);
      errors++;
    end
    find_table_colours();

    if (only < 0) begin
      run_bist("no fault", '0, -1, ok);
      if (!ok) begin
        misses++;
      end
    end

    foreach (cases[n]) begin
      if (only < 0 || only == n) begin
        run_case(cases[n]);
      end
    end

    if (u_spi.miso_violations != 0) begin
      $error("%0d SPI idle-level violations", u_spi.miso_violations);
      errors++;
    end

    $display("");
    $display("Summary");
    foreach (results[n]) begin
      $display("  %s", results[n]);
    end
    $display("%0d runs, %0d cases missed, %0d other errors", results.size(), misses, errors);
    if (misses == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(100 * RUN_NS);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
