// ----------------------------------------------------------------------------
// sram_test_tb.sv   SRAM wrapper bench in test mode and function
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sram_test_tb;
  import tcon_pkg::*;

  localparam real PERIOD_NS    = 11.765;
  localparam int  OBSERVE_BITS = 16;
  localparam int  BANK_INPUTS  = 7 + 2 * 11 + 2 * 64;
  localparam int  TABLE_INPUTS = 6 + 2 * 9 + 4 * 32;
  localparam int  HIST_A_BITS  = 6 + 2 * 9 + 4 * 32;
  localparam int  HIST_B_BITS  = 2 + 9 + 2 * 32;
  localparam int  LINE_A_BITS  = 6 + 2 * 10 + 4 * 32;
  localparam int  LINE_B_BITS  = 2 + 10 + 2 * 32;

  logic      clk = 1'b0;
  logic      rst_n = 1'b1;
  logic      test_mode = 1'b0;
  logic      scan_en = 1'b0;
  bist_bus_t bist_bus = '0;
  bist_bus_t bus_q = '0;

  // ==========================================================================
  // Wrappers under test
  // ==========================================================================

  // Frame store bank
  logic        bank_enable = 1'b0;
  logic        bank_capture = 1'b0;
  logic        bank_write = 1'b0;
  logic [10:0] bank_addr = '0;
  logic [63:0] bank_wdata = '0;
  logic [63:0] bank_wmask = '0;
  logic [63:0] bank_rdata;

  tcon_sram_1p #(
    .DEPTH        (2048),
    .WIDTH        (64),
    .ADDR_BITS    (11),
    .CAPTURE_GATE (1'b1)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .enable         (bank_enable),
    .capture_enable (bank_capture),
    .write          (bank_write),
    .addr           (bank_addr),
    .wdata          (bank_wdata),
    .wmask          (bank_wmask),
    .rdata          (bank_rdata),
    .bist_bus       (bist_bus),
    .bist_fail      ()
  );

  // Overdrive table
  logic        table_enable = 1'b0;
  logic        table_write = 1'b0;
  logic [8:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;
  logic [31:0] table_wmask = '0;
  logic [31:0] table_rdata;

  tcon_sram_1p #(
    .DEPTH     (512),
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .enable         (table_enable),
    .capture_enable (1'b1),
    .write          (table_write),
    .addr           (table_addr),
    .wdata          (table_wdata),
    .wmask          (table_wmask),
    .rdata          (table_rdata),
    .bist_bus       (bist_bus),
    .bist_fail      ()
  );

  // Histogram and line buffer, two ports each
  logic        hist_a_enable = 1'b0;
  logic        hist_a_write = 1'b0;
  logic [8:0]  hist_a_addr = '0;
  logic [31:0] hist_a_wdata = '0;
  logic [31:0] hist_a_wmask = '0;
  logic [31:0] hist_a_rdata;
  logic        hist_b_enable = 1'b0;
  logic        hist_b_write = 1'b0;
  logic [8:0]  hist_b_addr = '0;
  logic [31:0] hist_b_wdata = '0;
  logic [31:0] hist_b_wmask = '0;
  logic [31:0] hist_b_rdata;

  tcon_sram_2p #(
    .DEPTH     (512),
    .WIDTH     (32),
    .ADDR_BITS (9)
  ) u_histogram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_enable  (hist_a_enable),
    .a_write   (hist_a_write),
    .a_addr    (hist_a_addr),
    .a_wdata   (hist_a_wdata),
    .a_wmask   (hist_a_wmask),
    .a_rdata   (hist_a_rdata),
    .b_enable  (hist_b_enable),
    .b_write   (hist_b_write),
    .b_addr    (hist_b_addr),
    .b_wdata   (hist_b_wdata),
    .b_wmask   (hist_b_wmask),
    .b_rdata   (hist_b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail ()
  );

  logic        line_a_enable = 1'b0;
  logic        line_a_write = 1'b0;
  logic [9:0]  line_a_addr = '0;
  logic [31:0] line_a_wdata = '0;
  logic [31:0] line_a_wmask = '0;
  logic [31:0] line_a_rdata;
  logic        line_b_enable = 1'b0;
  logic        line_b_write = 1'b0;
  logic [9:0]  line_b_addr = '0;
  logic [31:0] line_b_wdata = '0;
  logic [31:0] line_b_wmask = '0;
  logic [31:0] line_b_rdata;

  tcon_sram_2p #(
    .DEPTH     (1024),
    .WIDTH     (32),
    .ADDR_BITS (10)
  ) u_line_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_enable  (line_a_enable),
    .a_write   (line_a_write),
    .a_addr    (line_a_addr),
    .a_wdata   (line_a_wdata),
    .a_wmask   (line_a_wmask),
    .a_rdata   (line_a_rdata),
    .b_enable  (line_b_enable),
    .b_write   (line_b_write),
    .b_addr    (line_b_addr),
    .b_wdata   (line_b_wdata),
    .b_wmask   (line_b_wmask),
    .b_rdata   (line_b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail ()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The wrappers' BIST stage register, as the macros see it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q <= bist_bus;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int checks_pins = 0;
  int checks_hold = 0;
  int checks_observe = 0;
  int checks_bypass = 0;
  int checks_read = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    $display("BENCH ERROR at %0d: %s", cycle, text);
    errors++;
  endtask

  // Output bit k is the parity of inputs k, k + BITS, k + 2 BITS and so on
  function automatic logic [63:0] fold(logic [511:0] inputs, int count, int bits);
    logic [63:0] result;
    result = '0;
    for (int k = 0; k < bits; k++) begin
      for (int j = k; j < count; j += bits) begin
        result[k] = result[k] ^ inputs[j];
      end
    end
    return result;
  endfunction

  // Each wrapper's BIST signals ahead of the test mode hold
  function automatic logic [511:0] bist_inputs(int depth, int width, int addr_bits);
    logic [511:0] vector;
    logic         in_range;
    in_range = int'(bus_q.addr) < depth;
    vector = '0;
    for (int i = 0; i < width; i++) begin
      vector[4 + addr_bits + i]         = bus_q.data;
      vector[4 + addr_bits + width + i] = 1'b1;
    end
    for (int i = 0; i < addr_bits; i++) begin
      vector[4 + i] = bus_q.addr[i];
    end
    vector[0] = bus_q.active;
    vector[1] = bus_q.enable & in_range & ~scan_en;
    vector[2] = bus_q.write;
    vector[3] = bus_q.read;
    return vector;
  endfunction

  // Functional inputs of one port: enable, write, addr, wdata, wmask from bit 0
  function automatic logic [511:0] port_inputs(logic enable, logic write, logic [10:0] addr, logic [63:0] wdata,
                                               logic [63:0] wmask, int width, int addr_bits);
    logic [511:0] vector;
    vector = '0;
    vector[0] = enable;
    vector[1] = write;
    for (int i = 0; i < addr_bits; i++) begin
      vector[2 + i] = addr[i];
    end
    for (int i = 0; i < width; i++) begin
      vector[2 + addr_bits + i]         = wdata[i];
      vector[2 + addr_bits + width + i] = wmask[i];
    end
    return vector;
  endfunction

  // Port inputs followed by the BIST inputs
  function automatic logic [511:0] with_bist(logic [511:0] port, int width, int addr_bits, int depth);
    return port | (bist_inputs(depth, width, addr_bits) << (2 + addr_bits + 2 * width));
  endfunction

  // Port inputs followed by the BIST inputs up to one data pin, as the
  // bank's observe register folds them
  function automatic logic [511:0] with_bist_observe(logic [511:0] port, int width, int addr_bits, int depth);
    logic [511:0] bist;
    bist = bist_inputs(depth, width, addr_bits) & ((512'b1 << (5 + addr_bits)) - 1);
    return port | (bist << (2 + addr_bits + 2 * width));
  endfunction

  // Macro pins, checked after each drive: held off in test mode, release 3.0's expressions otherwise
  task automatic check_pins();
    logic bist_en;
    bist_en = bus_q.active;
    if (test_mode) begin
      if (u_bank.g_2048x64.u_macro.A_MEN !== 1'b0 || u_bank.g_2048x64.u_macro.A_BIST_EN !== 1'b0 ||
          u_bank.g_2048x64.u_macro.A_BIST_MEN !== 1'b0) fail("bank macro enabled in test mode");
      if (u_table.g_512x32.u_macro.A_MEN !== 1'b0 || u_table.g_512x32.u_macro.A_BIST_EN !== 1'b0 ||
          u_table.g_512x32.u_macro.A_BIST_MEN !== 1'b0) fail("table macro enabled in test mode");
      if (u_histogram.g_512x32.u_macro.A_MEN !== 1'b0 || u_histogram.g_512x32.u_macro.B_MEN !== 1'b0 ||
          u_histogram.g_512x32.u_macro.A_BIST_EN !== 1'b0 || u_histogram.g_512x32.u_macro.A_BIST_MEN !== 1'b0)
        fail("histogram macro enabled in test mode");
      if (u_line_buffer.g_1024x32.u_macro.A_MEN !== 1'b0 || u_line_buffer.g_1024x32.u_macro.B_MEN !== 1'b0 ||
          u_line_buffer.g_1024x32.u_macro.A_BIST_EN !== 1'b0 || u_line_buffer.g_1024x32.u_macro.A_BIST_MEN !== 1'b0)
        fail("line buffer macro enabled in test mode");
    end else begin
      if (u_bank.g_2048x64.u_macro.A_MEN !== (bank_enable & ~scan_en) ||
          u_bank.g_2048x64.u_macro.A_BIST_EN !== bist_en) fail("bank macro enables differ from function");
      if (u_table.g_512x32.u_macro.A_MEN !== (table_enable & ~scan_en) ||
          u_table.g_512x32.u_macro.A_BIST_EN !== bist_en) fail("table macro enables differ from function");
      if (u_histogram.g_512x32.u_macro.A_MEN !== (hist_a_enable & ~scan_en) ||
          u_histogram.g_512x32.u_macro.B_MEN !== (hist_b_enable & ~scan_en & ~bist_en) ||
          u_histogram.g_512x32.u_macro.A_BIST_EN !== bist_en) fail("histogram macro enables differ from function");
      if (u_line_buffer.g_1024x32.u_macro.A_MEN !== (line_a_enable & ~scan_en) ||
          u_line_buffer.g_1024x32.u_macro.B_MEN !== (line_b_enable & ~scan_en & ~bist_en) ||
          u_line_buffer.g_1024x32.u_macro.A_BIST_EN !== bist_en) fail("line buffer macro enables differ from function");
    end
    checks_pins++;
  endtask

  // ==========================================================================
  // Reference memories and function mode reads
  // ==========================================================================

  logic [63:0] bank_memory [2048];
  logic [31:0] table_memory [512];
  logic [31:0] hist_memory [512];
  logic [31:0] line_memory [1024];

  // Words due at the capture registers, two edges after the request
  logic [63:0] bank_due [2];
  logic [31:0] table_due [2];
  logic [31:0] hist_a_due [2];
  logic [31:0] hist_b_due [2];
  logic [31:0] line_a_due [2];
  logic [31:0] line_b_due [2];
  bit          bank_due_valid [2];
  bit          table_due_valid [2];
  bit          hist_a_due_valid [2];
  bit          hist_b_due_valid [2];
  bit          line_a_due_valid [2];
  bit          line_b_due_valid [2];

  function automatic logic [63:0] merge(logic [63:0] old_word, logic [63:0] word, logic [63:0] mask);
    return (old_word & ~mask) | (word & mask);
  endfunction

  task automatic check_reads();
    if (bank_due_valid[1] && bank_rdata !== bank_due[1]) fail($sformatf("bank read %h, expected %h", bank_rdata, bank_due[1]));
    if (table_due_valid[1] && table_rdata !== table_due[1]) fail($sformatf("table read %h, expected %h", table_rdata, table_due[1]));
    if (hist_a_due_valid[1] && hist_a_rdata !== hist_a_due[1]) fail($sformatf("histogram A read %h, expected %h", hist_a_rdata, hist_a_due[1]));
    if (hist_b_due_valid[1] && hist_b_rdata !== hist_b_due[1]) fail($sformatf("histogram B read %h, expected %h", hist_b_rdata, hist_b_due[1]));
    if (line_a_due_valid[1] && line_a_rdata !== line_a_due[1]) fail($sformatf("line buffer A read %h, expected %h", line_a_rdata, line_a_due[1]));
    if (line_b_due_valid[1] && line_b_rdata !== line_b_due[1]) fail($sformatf("line buffer B read %h, expected %h", line_b_rdata, line_b_due[1]));
    checks_read += bank_due_valid[1] + table_due_valid[1] + hist_a_due_valid[1] + hist_b_due_valid[1] +
                   line_a_due_valid[1] + line_b_due_valid[1];
    bank_due[1] = bank_due[0];
    table_due[1] = table_due[0];
    hist_a_due[1] = hist_a_due[0];
    hist_b_due[1] = hist_b_due[0];
    line_a_due[1] = line_a_due[0];
    line_b_due[1] = line_b_due[0];
    bank_due_valid[1] = bank_due_valid[0];
    table_due_valid[1] = table_due_valid[0];
    hist_a_due_valid[1] = hist_a_due_valid[0];
    hist_b_due_valid[1] = hist_b_due_valid[0];
    line_a_due_valid[1] = line_a_due_valid[0];
    line_b_due_valid[1] = line_b_due_valid[0];
  endtask

  // One cycle of random function traffic; the two ports of a macro never share an address
  task automatic drive_function(bit allow_write);
    logic bank_read_last;
    bank_read_last = bank_enable & ~bank_write;

    bank_enable = $urandom_range(1);
    bank_write  = allow_write & $urandom_range(1);
    bank_addr   = 11'($urandom_range(63));
    bank_wdata  = {$urandom, $urandom};
    bank_wmask  = {$urandom, $urandom};
    bank_capture = bank_read_last | ($urandom_range(3) == 0);
    bank_due_valid[0] = bank_enable & ~bank_write;
    bank_due[0] = bank_memory[bank_addr];
    if (bank_enable && bank_write) bank_memory[bank_addr] = merge(bank_memory[bank_addr], bank_wdata, bank_wmask);

    table_enable = $urandom_range(1);
    table_write  = allow_write & $urandom_range(1);
    table_addr   = 9'($urandom_range(63));
    table_wdata  = $urandom;
    table_wmask  = $urandom;
    table_due_valid[0] = table_enable & ~table_write;
    table_due[0] = table_memory[table_addr];
    if (table_enable && table_write) table_memory[table_addr] = merge(table_memory[table_addr], table_wdata, table_wmask);

    hist_a_enable = $urandom_range(1);
    hist_a_write  = allow_write & $urandom_range(1);
    hist_a_addr   = 9'($urandom_range(31) * 2);
    hist_a_wdata  = $urandom;
    hist_a_wmask  = $urandom;
    hist_b_enable = $urandom_range(1);
    hist_b_write  = allow_write & $urandom_range(1);
    hist_b_addr   = 9'($urandom_range(31) * 2 + 1);
    hist_b_wdata  = $urandom;
    hist_b_wmask  = $urandom;
    hist_a_due_valid[0] = hist_a_enable & ~hist_a_write;
    hist_a_due[0] = hist_memory[hist_a_addr];
    hist_b_due_valid[0] = hist_b_enable & ~hist_b_write;
    hist_b_due[0] = hist_memory[hist_b_addr];
    if (hist_a_enable && hist_a_write) hist_memory[hist_a_addr] = merge(hist_memory[hist_a_addr], hist_a_wdata, hist_a_wmask);
    if (hist_b_enable && hist_b_write) hist_memory[hist_b_addr] = merge(hist_memory[hist_b_addr], hist_b_wdata, hist_b_wmask);

    line_a_enable = $urandom_range(1);
    line_a_write  = allow_write & $urandom_range(1);
    line_a_addr   = 10'($urandom_range(31) * 2);
    line_a_wdata  = $urandom;
    line_a_wmask  = $urandom;
    line_b_enable = $urandom_range(1);
    line_b_write  = allow_write & $urandom_range(1);
    line_b_addr   = 10'($urandom_range(31) * 2 + 1);
    line_b_wdata  = $urandom;
    line_b_wmask  = $urandom;
    line_a_due_valid[0] = line_a_enable & ~line_a_write;
    line_a_due[0] = line_memory[line_a_addr];
    line_b_due_valid[0] = line_b_enable & ~line_b_write;
    line_b_due[0] = line_memory[line_b_addr];
    if (line_a_enable && line_a_write) line_memory[line_a_addr] = merge(line_memory[line_a_addr], line_a_wdata, line_a_wmask);
    if (line_b_enable && line_b_write) line_memory[line_b_addr] = merge(line_memory[line_b_addr], line_b_wdata, line_b_wmask);
  endtask

  task automatic drive_idle();
    bank_capture  = bank_enable & ~bank_write;
    bank_enable   = 1'b0;
    table_enable  = 1'b0;
    hist_a_enable = 1'b0;
    hist_b_enable = 1'b0;
    line_a_enable = 1'b0;
    line_b_enable = 1'b0;
    bank_due_valid[0]   = 1'b0;
    table_due_valid[0]  = 1'b0;
    hist_a_due_valid[0] = 1'b0;
    hist_b_due_valid[0] = 1'b0;
    line_a_due_valid[0] = 1'b0;
    line_b_due_valid[0] = 1'b0;
  endtask

  // Function traffic with the observe register checked at its reset value
  task automatic run_function(int count, bit allow_write);
    repeat (count) begin
      @(negedge clk);
      check_reads();
      if (u_bank.g_observe.observe_q !== '0) fail($sformatf("observe register %h in function", u_bank.g_observe.observe_q));
      drive_function(allow_write);
      #1;
      check_pins();
    end
    @(negedge clk);
    check_reads();
    drive_idle();
    repeat (2) begin
      @(negedge clk);
      check_reads();
    end
  endtask

  // ==========================================================================
  // Test mode capture
  // ==========================================================================

  logic [63:0] held_word;
  logic [63:0] observe_expected;
  logic [63:0] table_expected;
  logic [63:0] hist_a_expected;
  logic [63:0] hist_b_expected;
  logic [63:0] line_a_expected;
  logic [63:0] line_b_expected;

  // Random inputs on every wrapper pin and the BIST bus, each capture edge
  // checked against the fold of the inputs before it
  task automatic run_capture(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      if (n > 0) begin
        if (bank_rdata !== held_word) fail($sformatf("bank capture register %h in capture, shifted %h", bank_rdata, held_word));
        if (u_bank.g_observe.observe_q !== observe_expected[OBSERVE_BITS-1:0])
          fail($sformatf("observe register %h, expected %h", u_bank.g_observe.observe_q, observe_expected[OBSERVE_BITS-1:0]));
        if (table_rdata !== table_expected[31:0]) fail($sformatf("table bypass %h, expected %h", table_rdata, table_expected[31:0]));
        if (hist_a_rdata !== hist_a_expected[31:0]) fail($sformatf("histogram A bypass %h, expected %h", hist_a_rdata, hist_a_expected[31:0]));
        if (hist_b_rdata !== hist_b_expected[31:0]) fail($sformatf("histogram B bypass %h, expected %h", hist_b_rdata, hist_b_expected[31:0]));
        if (line_a_rdata !== line_a_expected[31:0]) fail($sformatf("line buffer A bypass %h, expected %h", line_a_rdata, line_a_expected[31:0]));
        if (line_b_rdata !== line_b_expected[31:0]) fail($sformatf("line buffer B bypass %h, expected %h", line_b_rdata, line_b_expected[31:0]));
        checks_hold++;
        checks_observe++;
        checks_bypass += 5;
      end

      bank_enable  = $urandom_range(1);
      bank_capture = $urandom_range(1);
      bank_write   = $urandom_range(1);
      bank_addr    = 11'($urandom);
      bank_wdata   = {$urandom, $urandom};
      bank_wmask   = {$urandom, $urandom};
      table_enable = $urandom_range(1);
      table_write  = $urandom_range(1);
      table_addr   = 9'($urandom);
      table_wdata  = $urandom;
      table_wmask  = $urandom;
      {hist_a_enable, hist_a_write, hist_b_enable, hist_b_write} = 4'($urandom);
      {hist_a_addr, hist_b_addr} = 18'($urandom);
      {hist_a_wdata, hist_a_wmask} = {$urandom, $urandom};
      {hist_b_wdata, hist_b_wmask} = {$urandom, $urandom};
      {line_a_enable, line_a_write, line_b_enable, line_b_write} = 4'($urandom);
      {line_a_addr, line_b_addr} = 20'($urandom);
      {line_a_wdata, line_a_wmask} = {$urandom, $urandom};
      {line_b_wdata, line_b_wmask} = {$urandom, $urandom};
      bist_bus = bist_bus_t'($urandom);

      observe_expected = fold(with_bist_observe(port_inputs(bank_enable, bank_write, bank_addr, bank_wdata, bank_wmask, 64, 11),
                                                64, 11, 2048), BANK_INPUTS, OBSERVE_BITS);
      table_expected   = fold(with_bist(port_inputs(table_enable, table_write, 11'(table_addr), 64'(table_wdata),
                                                    64'(table_wmask), 32, 9), 32, 9, 512), TABLE_INPUTS, 32);
      hist_a_expected  = fold(with_bist(port_inputs(hist_a_enable, hist_a_write, 11'(hist_a_addr), 64'(hist_a_wdata),
                                                    64'(hist_a_wmask), 32, 9), 32, 9, 512), HIST_A_BITS, 32);
      hist_b_expected  = fold(port_inputs(hist_b_enable, hist_b_write, 11'(hist_b_addr), 64'(hist_b_wdata),
                                          64'(hist_b_wmask), 32, 9), HIST_B_BITS, 32);
      line_a_expected  = fold(with_bist(port_inputs(line_a_enable, line_a_write, 11'(line_a_addr), 64'(line_a_wdata),
                                                    64'(line_a_wmask), 32, 10), 32, 10, 1024), LINE_A_BITS, 32);
      line_b_expected  = fold(port_inputs(line_b_enable, line_b_write, 11'(line_b_addr), 64'(line_b_wdata),
                                          64'(line_b_wmask), 32, 10), LINE_B_BITS, 32);
      #1;
      check_pins();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #(PERIOD_NS * 100000);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequence_main
    // The observe register's clock is shut in function, so only an edge of
    // the reset clears it
    #1;
    rst_n = 1'b0;
    for (int i = 0; i < 2048; i++) bank_memory[i] = '0;
    for (int i = 0; i < 512; i++) table_memory[i] = '0;
    for (int i = 0; i < 512; i++) hist_memory[i] = '0;
    for (int i = 0; i < 1024; i++) line_memory[i] = '0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    bank_capture = 1'b1;

    // Fill the first 64 words of each macro with full masks, then random traffic
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      bank_enable = 1'b1;
      bank_write = 1'b1;
      bank_addr = 11'(i);
      bank_wdata = {$urandom, $urandom};
      bank_wmask = '1;
      bank_memory[i] = bank_wdata;
      table_enable = 1'b1;
      table_write = 1'b1;
      table_addr = 9'(i);
      table_wdata = $urandom;
      table_wmask = '1;
      table_memory[i] = table_wdata;
      hist_a_enable = 1'b1;
      hist_a_write = 1'b1;
      hist_a_addr = 9'(i);
      hist_a_wdata = $urandom;
      hist_a_wmask = '1;
      hist_memory[i] = hist_a_wdata;
      line_a_enable = 1'b1;
      line_a_write = 1'b1;
      line_a_addr = 10'(i);
      line_a_wdata = $urandom;
      line_a_wmask = '1;
      line_memory[i] = line_a_wdata;
    end
    @(negedge clk);
    drive_idle();
    run_function(2000, 1'b1);

    // Bank capture register left one read behind its macro output: word 1
    // is captured, word 2 is read and test mode begins before its capture
    @(negedge clk);
    bank_enable = 1'b1;
    bank_write = 1'b0;
    bank_addr = 11'd1;
    @(negedge clk);
    bank_addr = 11'd2;
    bank_capture = 1'b1;
    @(negedge clk);
    bank_enable = 1'b0;
    test_mode = 1'b1;
    #1;
    held_word = bank_rdata;
    if (held_word !== bank_memory[1]) fail($sformatf("bank word 1 read %h, expected %h", held_word, bank_memory[1]));
    if (bank_memory[1] === bank_memory[2]) fail("bank words 1 and 2 are equal, so the hold is not seen");
    run_capture(3000);
    if (u_bank.macro_dout !== bank_memory[2]) fail($sformatf("bank macro output %h, expected word 2", u_bank.macro_dout));

    // Back to function through a reset, as on the chip, then every word read back
    @(negedge clk);
    drive_idle();
    bist_bus = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    test_mode = 1'b0;
    for (int i = 0; i < 2; i++) begin
      bank_due_valid[i] = 1'b0;
      table_due_valid[i] = 1'b0;
      hist_a_due_valid[i] = 1'b0;
      hist_b_due_valid[i] = 1'b0;
      line_a_due_valid[i] = 1'b0;
      line_b_due_valid[i] = 1'b0;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    bank_capture = 1'b1;
    @(negedge clk);
    bank_capture = 1'b0;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      check_reads();
      bank_enable = 1'b1;
      bank_write = 1'b0;
      bank_addr = 11'(i);
      bank_capture = 1'b1;
      bank_due_valid[0] = 1'b1;
      bank_due[0] = bank_memory[i];
      table_enable = 1'b1;
      table_write = 1'b0;
      table_addr = 9'(i);
      table_due_valid[0] = 1'b1;
      table_due[0] = table_memory[i];
      hist_a_enable = 1'b1;
      hist_a_write = 1'b0;
      hist_a_addr = 9'(i);
      hist_a_due_valid[0] = 1'b1;
      hist_a_due[0] = hist_memory[i];
      line_b_enable = 1'b1;
      line_b_write = 1'b0;
      line_b_addr = 10'(i);
      line_b_due_valid[0] = 1'b1;
      line_b_due[0] = line_memory[i];
      #1;
      check_pins();
    end
    @(negedge clk);
    check_reads();
    drive_idle();
    repeat (2) begin
      @(negedge clk);
      check_reads();
    end
    run_function(2000, 1'b1);

    $display("sram_test_tb: %0d pin, %0d hold, %0d observe, %0d bypass and %0d read checks",
             checks_pins, checks_hold, checks_observe, checks_bypass, checks_read);
    if (errors == 0 && checks_hold >= 2999 && checks_read > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
