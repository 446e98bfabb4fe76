// ----------------------------------------------------------------------------
// scan_check_tb.sv   Scan shift through every chain at 25 MHz
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_check_tb;

  localparam int  CHAINS      = 8;
  localparam real SHIFT_HALF_NS = 20.0;

  logic        core_clk  = 1'b0;
  logic [15:0] link_data = '0;
  logic [23:0] pnl_data;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  // Shift mode: every tree on core_clk, resets straight from the pad and
  // held inactive
  tcon_top dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .link_clk    (1'b0),
    .link_data   (link_data),
    .link_valid  (1'b0),
    .link_ctrl   (1'b0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .link_credit (link_credit),
    .link_rclk   (link_rclk),
    .spi_miso    (spi_miso),
    .pnl_clk     (pnl_clk),
    .pnl_data    (pnl_data),
    .pnl_hs      (pnl_hs),
    .pnl_vs      (pnl_vs),
    .pnl_de      (pnl_de)
  );

  // ==========================================================================
  // Chain lengths traced from the netlist
  // ==========================================================================

  int chain_length [CHAINS];
  int inverted     [CHAINS];
  int longest = 0;

  // ==========================================================================
  // Pattern: one LFSR stream per chain, kept whole for the comparison
  // ==========================================================================

  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];
  logic [15:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback    = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int  extra_cycles = 200;
  int  failures     = 0;
  int  mismatches [CHAINS];
  int  compared   [CHAINS];
  int  first_mismatch [CHAINS];

  // The shift count at which a failing chain's output matches its input best
  task automatic report_delay(int chain);
    int best       = 0;
    int best_match = -1;
    for (int delay = 1; delay <= observed[chain].size(); delay++) begin
      int match = 0;
      int total = 0;
      for (int cycle = delay; cycle <= observed[chain].size(); cycle++) begin
        total++;
        match += (observed[chain][cycle - 1] === pattern[chain][cycle - delay]);
      end
      if (total >= 64 && match * 1000 / total > best_match) begin
        best_match = match * 1000 / total;
        best       = delay;
      end
    end
    $display("scan_check: chain %0d output matches its input best after %0d shifts (%0d.%0d%% of bits)", chain, best,
             best_match / 10, best_match % 10);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan_check: no traced length for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "scan_check: chain %0d has length %0d", chain, chain_length[chain]);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      lfsr[chain]           = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      mismatches[chain]     = 0;
      compared[chain]       = 0;
      first_mismatch[chain] = -1;
    end
    void'($value$plusargs("extra_cycles=%d", extra_cycles));

    // The tester drives on the falling edge and strobes before the rising one
    for (int cycle = 1; cycle <= longest + extra_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        link_data[chain] = pattern[chain][cycle - 1];
      end
      #(SHIFT_HALF_NS);
      core_clk = 1'b1;
      #(SHIFT_HALF_NS - 2.0);

      // After shift edge k the last flop holds the bit shifted in at edge
      // k - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(pnl_data[chain] ^ inverted[chain][0]);
        if (cycle >= chain_length[chain]) begin
          compared[chain]++;
          if (pnl_data[chain] !== (pattern[chain][cycle - chain_length[chain]] ^ inverted[chain][0])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      #2.0;
      core_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("scan_check: chain %0d of %0d flops, %0d of %0d bits wrong, first after shift %0d", chain,
                 chain_length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        report_delay(chain);
        failures++;
      end else begin
        $display("scan_check: chain %0d of %0d flops, all %0d bits right", chain, chain_length[chain],
                 compared[chain]);
      end
    end
    if (failures != 0) begin
      $error("scan_check: FAIL, %0d chains do not shift", failures);
    end else begin
      $display("scan_check: PASS, %0d chains at 25 MHz, %0d shifts", CHAINS, longest + extra_cycles);
    end
    $finish;
  end

endmodule
