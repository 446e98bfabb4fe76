// ----------------------------------------------------------------------------
// frame_store_tb.sv   Unit testbench for the interleaved frame store
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module frame_store_tb;
  import tcon_pkg::*;

  localparam real PERIOD_NS = 11.765;
  localparam int  GROUPS    = BANKS * BANK_WORDS;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             bist_active = 1'b0;
  logic             wr_en = 1'b0;
  logic [2:0]       wr_bank = '0;
  logic [10:0]      wr_addr = '0;
  logic [63:0]      wr_word = '0;
  logic             rd_en = 1'b0;
  logic [2:0]       rd_bank = '0;
  logic [10:0]      rd_addr = '0;
  logic             rd_valid;
  logic [63:0]      rd_word;
  logic [BANKS-1:0] bist_fail;

  frame_store dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bist_active (bist_active),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_word     (wr_word),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .bist_bus    ('0),
    .bist_fail   (bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Reference store and scoreboard
  // ==========================================================================

  logic [63:0] store [GROUPS];
  bit          written [GROUPS];

  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  logic [63:0] expect_word [$];
  int          expect_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && rd_valid) begin
      if (expect_word.size() == 0) begin
        $error("unexpected read data at cycle %0d", cycle);
        errors++;
      end else begin
        logic [63:0] want;
        int          due;
        want = expect_word.pop_front();
        due  = expect_cycle.pop_front();
        checked++;
        if (rd_word !== want || cycle != due) begin
          $error("read: got %016h at cycle %0d, expected %016h at cycle %0d", rd_word, cycle, want, due);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus, driven on the falling edge
  // ==========================================================================

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic request(bit do_write, int write_group, logic [63:0] word, bit do_read, int read_group);
    wr_en   = do_write;
    wr_bank = 3'(write_group % BANKS);
    wr_addr = 11'(write_group / BANKS);
    wr_word = word;
    rd_en   = do_read;
    rd_bank = 3'(read_group % BANKS);
    rd_addr = 11'(read_group / BANKS);
    if (do_read && !bist_active) begin
      if (!written[read_group]) begin
        $error("bench reads group %0d before writing it", read_group);
        errors++;
      end
      expect_word.push_back(store[read_group]);
      expect_cycle.push_back(cycle + RD_LATENCY);
    end
    if (do_write && !bist_active) begin
      store[write_group]   = word;
      written[write_group] = 1'b1;
    end
  endtask

  task automatic idle();
    wr_en   = 1'b0;
    rd_en   = 1'b0;
    wr_bank = 3'($urandom);
    rd_bank = 3'($urandom);
    wr_addr = 11'($urandom);
    rd_addr = 11'($urandom);
    wr_word = random_word();
  endtask

  // One frame of the intake pattern: group g is written while the previous
  // frame's word of group g+1 is read, at one group every 1 to 3 cycles
  task automatic run_frame(bit read_previous, bit dense);
    for (int g = 0; g < GROUPS; g++) begin
      @(negedge clk);
      request(1'b1, g, random_word(), read_previous && g + 1 < GROUPS, g + 1);
      if (!dense) begin
        repeat ($urandom_range(2)) begin
          @(negedge clk);
          idle();
        end
      end
    end
    @(negedge clk);
    idle();
  endtask

  // Random reads and writes of different banks in one cycle
  task automatic run_random(int count);
    for (int k = 0; k < count; k++) begin
      int write_group;
      int read_group;
      write_group = $urandom_range(GROUPS - 1);
      read_group  = $urandom_range(GROUPS - 1);
      while (read_group % BANKS == write_group % BANKS) begin
        read_group = $urandom_range(GROUPS - 1);
      end
      @(negedge clk);
      request($urandom_range(1), write_group, random_word(), $urandom_range(3) != 0, read_group);
    end
    @(negedge clk);
    idle();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin : watchdog
    #(PERIOD_NS * 300000);
    $error("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequence_main
    idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Fill every word of every bank, then two frames reading the previous one
    run_frame(1'b0, 1'b1);
    run_frame(1'b1, 1'b1);
    run_frame(1'b1, 1'b0);
    run_random(20000);

    // Requests during BIST are ignored: no data returns and no word changes
    @(negedge clk);
    bist_active = 1'b1;
    for (int k = 0; k < 200; k++) begin
      @(negedge clk);
      request(1'b1, k * 6 + 1, random_word(), 1'b1, k * 6);
    end
    @(negedge clk);
    idle();
    bist_active = 1'b0;
    repeat (4) @(negedge clk);
    for (int k = 0; k < 1200; k++) begin
      @(negedge clk);
      request(1'b0, 0, '0, 1'b1, k);
    end
    @(negedge clk);
    idle();

    repeat (RD_LATENCY + 4) @(negedge clk);
    if (expect_word.size() != 0) begin
      $error("%0d reads never returned", expect_word.size());
      errors++;
    end
    if (checked < 3 * GROUPS) begin
      $error("only %0d reads were checked", checked);
      errors++;
    end
    $display("frame_store_tb: %0d reads checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
