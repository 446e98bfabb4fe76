// ----------------------------------------------------------------------------
// pattern_check_tb.sv   Scan test patterns on the routed netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pattern_check_tb;

  logic        core_clk    = 1'b0;
  logic        link_clk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic        link_valid  = 1'bx;
  logic        link_ctrl   = 1'bx;
  logic        spi_sclk    = 1'b0;
  logic        spi_cs_n    = 1'bx;
  logic        spi_mosi    = 1'bx;
  logic [15:0] link_data   = 'x;
  logic        link_credit;
  logic        link_rclk;
  logic        spi_miso;
  logic        pnl_clk;
  logic [23:0] pnl_data;
  logic        pnl_hs;
  logic        pnl_vs;
  logic        pnl_de;

  tcon_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ctrl   (link_ctrl),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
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
  // Scan cells of the traced chains, and the injected faults
  // ==========================================================================

  // Written from the chain trace: CELL_CHAINS, CELL_DEPTH, load_value,
  // cell_value, cells_force, cells_release, cells_sample, unknown_force and
  // unknown_release
  `include "pattern_cells.svh"

`ifdef PATTERN_FAULTS
  // Written from the fault sample: FAULT_COUNT, fault_name, fault_kind,
  // fault_apply, fault_clear and fault_sample
  `include "pattern_faults.svh"
`endif

  // ==========================================================================
  // Ports by name
  // ==========================================================================

  function automatic void drive_port(string name, logic value);
    int index;
    if (name == "rst_n") rst_n = value;
    else if (name == "test_mode") test_mode = value;
    else if (name == "scan_en") scan_en = value;
    else if (name == "link_clk") link_clk = value;
    else if (name == "link_valid") link_valid = value;
    else if (name == "link_ctrl") link_ctrl = value;
    else if (name == "spi_sclk") spi_sclk = value;
    else if (name == "spi_cs_n") spi_cs_n = value;
    else if (name == "spi_mosi") spi_mosi = value;
    else if ($sscanf(name, "link_data[%d]", index) == 1 && index >= 0 && index < 16) link_data[index] = value;
    else $fatal(1, "pattern_check: FAIL no input port %s", name);
  endfunction

  function automatic logic read_port(string name);
    int index;
    if (name == "link_credit") return link_credit;
    else if (name == "link_rclk") return link_rclk;
    else if (name == "spi_miso") return spi_miso;
    else if (name == "pnl_clk") return pnl_clk;
    else if (name == "pnl_hs") return pnl_hs;
    else if (name == "pnl_vs") return pnl_vs;
    else if (name == "pnl_de") return pnl_de;
    else if ($sscanf(name, "pnl_data[%d]", index) == 1 && index >= 0 && index < 24) return pnl_data[index];
    $fatal(1, "pattern_check: FAIL no output port %s", name);
    return 1'bx;
  endfunction

  function automatic bit is_input_port(string name);
    int index;
    if ($sscanf(name, "link_data[%d]", index) == 1) return index >= 0 && index < 16;
    return name inside {"rst_n", "test_mode", "scan_en", "link_clk", "link_valid", "link_ctrl", "spi_sclk",
                        "spi_cs_n", "spi_mosi"};
  endfunction

  // ==========================================================================
  // Pattern file
  // ==========================================================================

  string  mode             = "parallel";
  string  pattern_path     = "";
  string  record_path      = "";
  string  select_path      = "";
  int     pattern_limit    = 0;
  int     report_limit     = 20;

  int     file             = 0;
  int     line_number      = 0;
  string  model            = "";
  real    shift_period_ns  = 0.0;
  real    capture_period_ns = 0.0;
  int     chains           = 0;
  int     chain_length  [CELL_CHAINS];
  string  chain_in      [CELL_CHAINS];
  string  chain_out     [CELL_CHAINS];
  bit     chain_out_inverted [CELL_CHAINS];
  bit     cell_inverted [CELL_CHAINS][CELL_DEPTH];
  string  cell_instance [CELL_CHAINS][CELL_DEPTH];
  int     longest          = 0;
  string  constant_port [$];
  logic   constant_value [$];
  string  input_port [$];
  string  output_port [$];
  string  header [$];
  int     cells_listed [CELL_CHAINS];

  typedef struct {
    int    number;
    string kind;
    string load [CELL_CHAINS];
    string in;
    string out;
    logic  scan_enable;
    int    pulses;
    string unload [CELL_CHAINS];
    int    line;
  } pattern_t;

  function automatic void fail_line(string text);
    $fatal(1, "pattern_check: FAIL %s line %0d: %s", pattern_path, line_number, text);
  endfunction

  function automatic void split(string text, ref string words [$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      bit blank = (i == text.len()) || text[i] inside {" ", "\n", 8'd13, 8'd9};
      if (!blank && start < 0) start = i;
      if (blank && start >= 0) begin
        words.push_back(text.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  // The next line that is not blank and not a comment, split into words;
  // returns 0 at the end of the file
  function automatic bit next_line(ref string words [$], ref string text);
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) return 0;
      line_number++;
      if (text.len() != 0 && text[text.len() - 1] == "\n") text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || text[0] == "#") continue;
      split(text, words);
      if (words.size() != 0) return 1;
    end
    return 0;
  endfunction

  function automatic int to_int(string word);
    int value;
    if ($sscanf(word, "%d", value) != 1) fail_line({"not a number: ", word});
    return value;
  endfunction

  function automatic void check_bits(string bits, int length, bit unknown_allowed, string what);
    if (bits.len() != length) fail_line($sformatf("%s has %0d bits, not %0d", what, bits.len(), length));
    for (int i = 0; i < bits.len(); i++) begin
      if (!(bits[i] inside {"0", "1"}) && !(unknown_allowed && bits[i] == "X")) begin
        fail_line($sformatf("%s holds '%s'", what, bits.substr(i, i)));
      end
    end
  endfunction

  // Header up to the first pattern, whose line is left in first_words
  string first_words [$];
  string header_words [$];
  int    header_line;
  int    header_offset;

  task automatic rewind();
    void'($fseek(file, header_offset, 0));
    first_words = header_words;
    line_number = header_line;
  endtask

  task automatic read_header();
    string words [$];
    string text;
    file = $fopen(pattern_path, "r");
    if (file == 0) $fatal(1, "pattern_check: FAIL no pattern file %s", pattern_path);
    line_number = 0;
    while (next_line(words, text)) begin
      if (words[0] == "pattern") begin
        first_words   = words;
        header_words  = words;
        header_line   = line_number;
        header_offset = $ftell(file);
        break;
      end
      header.push_back(text);
      case (words[0])
        "patterns": if (words.size() != 2 || words[1] != "1") fail_line("not format version 1");
        "netlist": if (words.size() != 3) fail_line("netlist takes a path and a digest");
        "model": begin
          if (words.size() != 2 || !(words[1] inside {"stuck", "transition"})) fail_line("unknown model");
          model = words[1];
        end
        "shift_period_ns": if ($sscanf(words[1], "%f", shift_period_ns) != 1) fail_line("no shift period");
        "capture_period_ns": if ($sscanf(words[1], "%f", capture_period_ns) != 1) fail_line("no capture period");
        "constant": begin
          if (words.size() != 3 || !is_input_port(words[1]) || words[1] inside {"scan_en", "rst_n"} ||
              !(words[2] inside {"0", "1"})) fail_line("bad constant");
          constant_port.push_back(words[1]);
          constant_value.push_back(words[2] == "1");
        end
        "input": begin
          for (int i = 1; i < words.size(); i++) begin
            if (!is_input_port(words[i]) || words[i] inside {"scan_en", "test_mode"}) fail_line({"bad input ", words[i]});
            input_port.push_back(words[i]);
          end
        end
        "output": begin
          for (int i = 1; i < words.size(); i++) begin
            void'(read_port(words[i]));
            output_port.push_back(words[i]);
          end
        end
        "chain": begin
          int chain;
          if (words.size() != 5) fail_line("chain takes four fields");
          chain = to_int(words[1]);
          if (chain != chains || chain >= CELL_CHAINS) fail_line("chains out of order or more than traced");
          chain_length[chain] = to_int(words[2]);
          if (chain_length[chain] < 1 || chain_length[chain] > CELL_DEPTH) fail_line("chain length out of range");
          chain_in[chain]  = words[3];
          chain_out[chain] = words[4];
          longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
          chains++;
        end
        "cell": begin
          int chain;
          int position;
          if (words.size() != 5) fail_line("cell takes four fields");
          chain    = to_int(words[1]);
          position = to_int(words[2]);
          if (chain < 0 || chain >= chains || position != cells_listed[chain]) fail_line("cell out of order");
          cell_instance[chain][position] = words[3];
          if (!(words[4] inside {"0", "1"})) fail_line("cell inversion takes 0 or 1");
          cell_inverted[chain][position] = (words[4] == "1");
          cells_listed[chain]++;
        end
        default: fail_line({"unknown keyword ", words[0]});
      endcase
    end
    if (model == "" || shift_period_ns <= 0.0 || capture_period_ns <= 0.0 || chains == 0) begin
      $fatal(1, "pattern_check: FAIL %s lacks its model, periods or chains", pattern_path);
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (cells_listed[chain] != chain_length[chain]) begin
        $fatal(1, "pattern_check: FAIL chain %0d has %0d cells listed, not %0d", chain, cells_listed[chain],
               chain_length[chain]);
      end
    end
  endtask

  // One pattern; returns 0 after the last
  function automatic bit read_pattern(output pattern_t pattern);
    string words [$];
    string text;
    bit    have_in       = 0;
    bit    have_out      = 0;
    bit    have_enable   = 0;
    bit    have_pulses   = 0;
    bit    have_load   [CELL_CHAINS];
    bit    have_unload [CELL_CHAINS];
    if (first_words.size() != 0) begin
      words = first_words;
      first_words.delete();
    end else if (!next_line(words, text)) begin
      return 0;
    end
    if (words[0] != "pattern" || words.size() != 3) fail_line("expected a pattern line");
    pattern.number = to_int(words[1]);
    pattern.kind   = words[2];
    pattern.line   = line_number;
    if (!(pattern.kind inside {"capture", "reset", "chain"})) fail_line({"unknown pattern kind ", pattern.kind});
    foreach (have_load[chain]) begin
      have_load[chain]   = 0;
      have_unload[chain] = 0;
    end
    forever begin
      if (!next_line(words, text)) fail_line("pattern without end");
      case (words[0])
        "load", "unload": begin
          int chain;
          if (words.size() != 3) fail_line({words[0], " takes a chain and bits"});
          chain = to_int(words[1]);
          if (chain < 0 || chain >= chains) fail_line("no such chain");
          check_bits(words[2], chain_length[chain], words[0] == "unload", words[0]);
          if (words[0] == "load") begin
            if (have_load[chain]) fail_line("second load of a chain");
            pattern.load[chain] = words[2];
            have_load[chain] = 1;
          end else begin
            if (have_unload[chain]) fail_line("second unload of a chain");
            pattern.unload[chain] = words[2];
            have_unload[chain] = 1;
          end
        end
        "in": begin
          pattern.in = (words.size() > 1) ? words[1] : "";
          check_bits(pattern.in, input_port.size(), 0, "in");
          have_in = 1;
        end
        "out": begin
          pattern.out = (words.size() > 1) ? words[1] : "";
          check_bits(pattern.out, output_port.size(), 1, "out");
          have_out = 1;
        end
        "scan_en": begin
          if (words.size() != 2 || !(words[1] inside {"0", "1"})) fail_line("scan_en takes 0 or 1");
          pattern.scan_enable = (words[1] == "1");
          have_enable = 1;
        end
        "pulses": begin
          pattern.pulses = to_int(words[1]);
          if (pattern.pulses != ((model == "stuck") ? 1 : 2) && !(pattern.kind == "reset" && pattern.pulses == 0)) begin
            fail_line("wrong pulse count for the model");
          end
          have_pulses = 1;
        end
        "end": break;
        default: fail_line({"unknown keyword ", words[0]});
      endcase
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (!have_load[chain] || !have_unload[chain]) fail_line($sformatf("chain %0d lacks its load or unload", chain));
    end
    if (!have_in && input_port.size() != 0) fail_line("no in");
    if (!have_in) pattern.in = "";
    if (!have_out) pattern.out = "";
    if (model == "stuck" && !have_out && output_port.size() != 0) fail_line("no out");
    if (!have_enable || !have_pulses) fail_line("no scan_en or pulses");
    return 1;
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint compared    = 0;
  longint mismatches  = 0;
  longint unknown_got = 0;
  int     first_failing = -1;
  string  last_mismatch = "";

  // Returns 1 on a mismatch: a known expected bit that the netlist gives
  // otherwise. An unknown from the netlist against a known bit is a
  // mismatch too, and counted apart.
  function automatic bit compare_bit(logic got, byte expected, int pattern, string where);
    if (expected == "X") return 0;
    compared++;
    if (got === ((expected == "1") ? 1'b1 : 1'b0)) return 0;
    mismatches++;
    if (got !== 1'b0 && got !== 1'b1) unknown_got++;
    if (first_failing < 0) first_failing = pattern;
    last_mismatch = $sformatf("%s expected %s got %b", where, string'(expected), got);
    if (mismatches <= report_limit) begin
      $display("pattern_check: mismatch pattern %0d %s expected %s got %b", pattern, where, string'(expected), got);
    end
    return 1;
  endfunction

  // ==========================================================================
  // Protocol
  // ==========================================================================

  real half_ns;

  task automatic apply_constants();
    foreach (constant_port[i]) drive_port(constant_port[i], constant_value[i]);
  endtask

  function automatic bit is_scan_input(string name);
    for (int chain = 0; chain < chains; chain++) begin
      if (chain_in[chain] == name) return 1;
    end
    return 0;
  endfunction

  // Inputs held through the load: every listed one but rst_n and the scan
  // inputs, which take their values at the capture
  task automatic apply_load_inputs(pattern_t pattern);
    foreach (input_port[i]) begin
      if (input_port[i] != "rst_n" && !is_scan_input(input_port[i])) begin
        drive_port(input_port[i], (pattern.in[i] == "1"));
      end
    end
  endtask

  // A scan input that the file does not list is unknown in the capture
  task automatic apply_capture_inputs(pattern_t pattern);
    for (int chain = 0; chain < chains; chain++) drive_port(chain_in[chain], 1'bx);
    foreach (input_port[i]) begin
      if (input_port[i] == "rst_n" || is_scan_input(input_port[i])) drive_port(input_port[i], (pattern.in[i] == "1"));
    end
  endtask

  // Power-up from unknown state: rst_n low for 1 us with test_mode high and
  // no clock, then held high
  task automatic power_up();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    core_clk  = 1'b0;
    apply_constants();
    #1000.0;
    rst_n = 1'b1;
    #(shift_period_ns);
  endtask

  // Fault hooks of the capture window
  int  fault_id     = -1;
  bit  fault_active = 0;
  logic fault_before;

  task automatic fault_on_load();
`ifdef PATTERN_FAULTS
    if (fault_active && fault_kind[fault_id] inside {"sa0", "sa1"}) fault_apply(fault_id, fault_kind[fault_id] == "sa1");
`endif
  endtask

  task automatic fault_before_launch();
`ifdef PATTERN_FAULTS
    if (fault_active) fault_before = fault_sample(fault_id);
`endif
  endtask

  // A slow transition holds the site at its old value until after the
  // capture edge, where the launch edge, or the clock's fall between the
  // two edges, moves it that way. The fall matters on clock nets and on
  // latches open while the clock is low.
  logic fault_launched;
  bit   fault_holding;

  task automatic fault_after_launch();
    fault_holding = 0;
`ifdef PATTERN_FAULTS
    if (!fault_active) return;
    fault_launched = fault_sample(fault_id);
    if (fault_kind[fault_id] == "str" && fault_before === 1'b0 && fault_launched !== 1'b0) begin
      fault_apply(fault_id, 1'b0);
      fault_holding = 1;
    end
    if (fault_kind[fault_id] == "stf" && fault_before === 1'b1 && fault_launched !== 1'b1) begin
      fault_apply(fault_id, 1'b1);
      fault_holding = 1;
    end
`endif
  endtask

  task automatic fault_after_fall();
`ifdef PATTERN_FAULTS
    logic now;
    if (!fault_active || fault_holding) return;
    now = fault_sample(fault_id);
    if (fault_kind[fault_id] == "str" && fault_launched === 1'b0 && now === 1'b1) fault_apply(fault_id, 1'b0);
    if (fault_kind[fault_id] == "stf" && fault_launched === 1'b1 && now === 1'b0) fault_apply(fault_id, 1'b1);
`endif
  endtask

  task automatic fault_after_capture();
`ifdef PATTERN_FAULTS
    if (fault_active && fault_kind[fault_id] inside {"str", "stf"}) fault_clear(fault_id);
`endif
  endtask

  task automatic fault_on_unload();
`ifdef PATTERN_FAULTS
    if (fault_active) fault_clear(fault_id);
`endif
  endtask

  // From the last load edge, with core_clk low, to the state before the
  // first unload edge: scan_en at the pattern's value for one shift period,
  // the outputs strobed, the pulses, rst_n back high one shift period before
  // the unload
  string recorded_out;

  // A recorded run holds the storage outside the chains unknown through the
  // capture, so that no expected bit depends on the run's history
  task automatic capture(pattern_t pattern);
    if (record_path != "") unknown_force();
    scan_en = pattern.scan_enable;
    apply_capture_inputs(pattern);
    #(shift_period_ns);

    recorded_out = "";
    if (model == "stuck") begin
      foreach (output_port[i]) begin
        logic value = read_port(output_port[i]);
        recorded_out = {recorded_out, string'(bit_text(value))};
        if (pattern.out.len() != 0) begin
          void'(compare_bit(value, pattern.out[i], pattern.number, {"output ", output_port[i]}));
        end
      end
    end

    // A chain pattern's pulses shift at speed and launch nothing, so its
    // window is named apart from the captures
    window_start(pattern.scan_enable ? "chain" : "capture", pattern.number);
    for (int pulse = 1; pulse <= pattern.pulses; pulse++) begin
      if (pulse == 1 && pattern.pulses == 2) fault_before_launch();
      core_clk = 1'b1;
      #0.001;
      if (pulse == 1 && pattern.pulses == 2) fault_after_launch();
      if (pulse == 2) fault_after_capture();
      #(capture_period_ns / 2.0 - 0.001);
      core_clk = 1'b0;
      #0.001;
      if (pulse == 1 && pattern.pulses == 2) fault_after_fall();
      #(capture_period_ns / 2.0 - 0.001);
    end
    window_end(pattern.scan_enable ? "chain" : "capture", pattern.number);
    if (record_path != "") unknown_release();

    rst_n = 1'b1;
    #(shift_period_ns);
    scan_en = 1'b1;
    #(half_ns);
  endtask

  // ==========================================================================
  // Parallel load and unload
  // ==========================================================================

  // Each scan cell's value is forced on the data node inside its model and
  // taken at one clock with scan_en high, so no net of the netlist is forced.
  // A stuck-at fault goes on while that clock is high: a clock pin stuck at
  // 1 then makes no edge of its own, which would load its register again.
  task automatic parallel_load(pattern_t pattern);
    scan_en = 1'b1;
    rst_n   = 1'b1;
    apply_load_inputs(pattern);
    for (int chain = 0; chain < chains; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        load_value[chain][position] = (pattern.load[chain][position] == "1");
      end
    end
    cells_force();
    #(half_ns);
    core_clk = 1'b1;
    #(half_ns / 2);
    fault_on_load();
    #(half_ns / 2);
    core_clk = 1'b0;
    cells_release();
    #0.001;
  endtask

  longint load_errors = 0;

  task automatic check_load(pattern_t pattern);
    cells_sample();
    for (int chain = 0; chain < chains; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        if (cell_value[chain][position] !== load_value[chain][position]) begin
          load_errors++;
          if (load_errors <= report_limit) begin
            $display("pattern_check: pattern %0d chain %0d cell %0d (%s) holds %b after the load, not %b", pattern.number,
                     chain, position, cell_instance[chain][position], cell_value[chain][position],
                     load_value[chain][position]);
          end
        end
      end
    end
  endtask

  byte recorded_unload [CELL_CHAINS][CELL_DEPTH];

  function automatic byte bit_text(logic value);
    return (value === 1'b1) ? "1" : (value === 1'b0) ? "0" : "X";
  endfunction

  function automatic bit parallel_unload(pattern_t pattern);
    bit failed = 0;
    cells_sample();
    for (int chain = 0; chain < chains; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        logic value = cell_value[chain][position];
        recorded_unload[chain][position] = bit_text(value);
        failed |= compare_bit(value, pattern.unload[chain][position], pattern.number,
                              $sformatf("chain %0d cell %0d %s", chain, position, cell_instance[chain][position]));
      end
    end
    return failed;
  endfunction

  // ==========================================================================
  // Serial shift through the pads
  // ==========================================================================

  // The tester drives at the falling edge and strobes 2 ns before the
  // rising one. Before shift edge j the scan output shows the cell at
  // position length - 1 - j, and the bit driven at edge j ends at position
  // longest - 1 - j. Shorter chains take filler first.
  task automatic serial_shift(bit unloading, pattern_t previous, bit loading, pattern_t pattern);
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < chains; chain++) begin
        int  position = longest - 1 - shift;
        logic bit_in  = 1'b0;
        if (loading && position < chain_length[chain]) begin
          bit_in = (pattern.load[chain][position] == "1") ^ cell_inverted[chain][position];
        end
        drive_port(chain_in[chain], bit_in);
      end
      #(shift_period_ns / 2.0 - 2.0);
      for (int chain = 0; chain < chains; chain++) begin
        int position = chain_length[chain] - 1 - shift;
        if (position >= 0) begin
          logic value = read_port(chain_out[chain]) ^ cell_inverted[chain][position] ^ chain_out_inverted[chain];
          recorded_unload[chain][position] = bit_text(value);
          if (unloading) begin
            void'(compare_bit(value, previous.unload[chain][position], previous.number,
                              $sformatf("chain %0d cell %0d at %s", chain, position, chain_out[chain])));
          end
        end
      end
      #2.0;
      core_clk = 1'b1;
      #(shift_period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Activity windows
  // ==========================================================================

  // A window is the shift or the capture of one pattern. With the window
  // "all" the whole run is dumped and every window's times are printed.
  string dump_path    = "";
  string dump_window  = "";
  int    dump_pattern = -1;
  int    dump_level   = 0;
  bit    dump_open    = 0;

  task automatic dump_all();
    if (dump_path == "" || dump_window != "all") return;
    $dumpfile(dump_path);
    $dumpvars(dump_level, dut);
  endtask

  task automatic window_start(string kind, int number);
    if (dump_path == "") return;
    if (dump_window == "all") begin
      $display("pattern_window: %s %0d from %0.3f ns", kind, number, $realtime);
    end else if (dump_window == kind && dump_pattern == number) begin
      $dumpfile(dump_path);
      $dumpvars(dump_level, dut);
      dump_open = 1;
      $display("pattern_window: %s %0d from %0.3f ns", kind, number, $realtime);
    end
  endtask

  int dumped_windows = 0;

  task automatic window_end(string kind, int number);
    if (dump_path == "") return;
    if (dump_window == "all") begin
      $display("pattern_window: %s %0d to %0.3f ns", kind, number, $realtime);
    end else if (dump_open && dump_window == kind && dump_pattern == number) begin
      $dumpflush;
      $dumpoff;
      dump_open = 0;
      dumped_windows++;
      $display("pattern_window: %s %0d to %0.3f ns", kind, number, $realtime);
    end
  endtask

  // ==========================================================================
  // Record of a run, for pattern files made by simulation
  // ==========================================================================

  int record_file = 0;

  task automatic record_header();
    record_file = $fopen(record_path, "w");
    if (record_file == 0) $fatal(1, "pattern_check: FAIL cannot write %s", record_path);
    $fdisplay(record_file, "# Made by simulation of %s (%s mode)", pattern_path, mode);
    foreach (header[i]) $fdisplay(record_file, "%s", header[i]);
  endtask

  task automatic record_pattern(pattern_t pattern, string out);
    $fdisplay(record_file, "pattern %0d %s", pattern.number, pattern.kind);
    for (int chain = 0; chain < chains; chain++) $fdisplay(record_file, "load %0d %s", chain, pattern.load[chain]);
    if (input_port.size() != 0) $fdisplay(record_file, "in %s", pattern.in);
    if (model == "stuck" && output_port.size() != 0) $fdisplay(record_file, "out %s", out);
    $fdisplay(record_file, "scan_en %0d", pattern.scan_enable);
    $fdisplay(record_file, "pulses %0d", pattern.pulses);
    for (int chain = 0; chain < chains; chain++) begin
      string bits = pattern.load[chain];
      for (int position = 0; position < chain_length[chain]; position++) bits.putc(position, recorded_unload[chain][position]);
      $fdisplay(record_file, "unload %0d %s", chain, bits);
    end
    $fdisplay(record_file, "end");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  bit selected [int];

  task automatic read_selection();
    int list;
    int number;
    list = $fopen(select_path, "r");
    if (list == 0) $fatal(1, "pattern_check: FAIL no selection %s", select_path);
    while ($fscanf(list, "%d", number) == 1) selected[number] = 1;
    $fclose(list);
    if (selected.size() == 0) $fatal(1, "pattern_check: FAIL %s selects no pattern", select_path);
  endtask

  int applied = 0;

  task automatic run_parallel(bit recording, bit checking_load);
    pattern_t pattern;
    while (read_pattern(pattern)) begin
      if (pattern_limit > 0 && applied >= pattern_limit) break;
      parallel_load(pattern);
      if (checking_load) check_load(pattern);
      capture(pattern);
      void'(parallel_unload(pattern));
      fault_on_unload();
      if (recording) record_pattern(pattern, recorded_out);
      applied++;
    end
  endtask

  task automatic run_serial(bit recording);
    pattern_t pattern;
    pattern_t previous;
    string    previous_out;
    bit       have_previous = 0;
    while (read_pattern(pattern)) begin
      if (select_path != "" && !selected.exists(pattern.number)) continue;
      if (pattern_limit > 0 && applied >= pattern_limit) break;
      scan_en = 1'b1;
      rst_n   = 1'b1;
      apply_load_inputs(pattern);
      window_start("shift", pattern.number);
      serial_shift(have_previous, previous, 1'b1, pattern);
      window_end("shift", pattern.number);
      if (recording && have_previous) record_pattern(previous, previous_out);
      capture(pattern);
      previous      = pattern;
      previous_out  = recorded_out;
      have_previous = 1;
      applied++;
    end
    if (have_previous) begin
      serial_shift(1'b1, previous, 1'b0, previous);
      if (recording) record_pattern(previous, previous_out);
    end
  endtask

  // One pattern with the fault injected; returns 1 when a known bit differs
  task automatic fails_pattern(pattern_t pattern, inout bit unknown_only, output bit failed);
    longint mismatches_before = mismatches;
    longint unknown_before    = unknown_got;
    parallel_load(pattern);
    capture(pattern);
    void'(parallel_unload(pattern));
    fault_on_unload();
    if (mismatches != mismatches_before && mismatches - mismatches_before == unknown_got - unknown_before) begin
      unknown_only = 1;
    end
    failed = mismatches - mismatches_before > unknown_got - unknown_before;
  endtask

  // Each fault alone: first the pattern that the generator names, then
  // every pattern in order until one fails with a known value
  task automatic run_faults();
`ifdef PATTERN_FAULTS
    int first_fault = 0;
    int last_fault  = FAULT_COUNT - 1;
    bit inject      = 1;
    int detected    = 0;
    int as_claimed  = 0;
    int missed      = 0;
    void'($value$plusargs("fault_first=%d", first_fault));
    void'($value$plusargs("fault_last=%d", last_fault));
    if ($test$plusargs("fault_off")) inject = 0;
    if (last_fault >= FAULT_COUNT) last_fault = FAULT_COUNT - 1;
    for (int fault = first_fault; fault <= last_fault; fault++) begin
      pattern_t pattern;
      int       tried        = 0;
      bit       found        = 0;
      bit       claimed      = 0;
      bit       unknown_only = 0;
      if ((fault_kind[fault] inside {"sa0", "sa1"}) != (model == "stuck")) begin
        $fatal(1, "pattern_check: FAIL fault %0d is %s, the set is %s", fault, fault_kind[fault], model);
      end
      fault_id     = fault;
      fault_active = inject;
      if (fault_claim[fault] >= 0) begin
        rewind();
        while (read_pattern(pattern)) begin
          if (pattern.number != fault_claim[fault]) continue;
          tried++;
          fails_pattern(pattern, unknown_only, found);
          claimed = found;
          break;
        end
      end
      if (!found) begin
        rewind();
        while (read_pattern(pattern)) begin
          if (pattern_limit > 0 && tried >= pattern_limit) break;
          tried++;
          fails_pattern(pattern, unknown_only, found);
          if (found) break;
        end
      end
      fault_active = 0;
      applied += tried;
      if (found) begin
        detected++;
        as_claimed += claimed;
        $display("pattern_fault: %0d %s %s detected by pattern %0d%s at %s", fault, fault_name[fault], fault_kind[fault],
                 pattern.number, (fault_claim[fault] < 0) ? "" : claimed ? ", as claimed" :
                 $sformatf(", not by the claimed %0d", fault_claim[fault]), last_mismatch);
      end else begin
        missed++;
        $display("pattern_fault: %0d %s %s not detected in %0d patterns%s", fault, fault_name[fault], fault_kind[fault],
                 tried, unknown_only ? ", where only unknown values differ" : "");
      end
    end
    $display("pattern_fault: %0d of %0d faults detected (%0d by the claimed pattern) in %0d pattern runs, injection %s",
             detected, detected + missed, as_claimed, applied, inject ? "on" : "off");
    if (missed != 0) $error("pattern_check: FAIL %0d faults not detected", missed);
    else $display("pattern_check: PASS faults %0d to %0d detected", first_fault, last_fault);
`else
    $fatal(1, "pattern_check: FAIL fault mode without a fault sample");
`endif
  endtask

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("patterns=%s", pattern_path));
    void'($value$plusargs("record=%s", record_path));
    void'($value$plusargs("select=%s", select_path));
    void'($value$plusargs("limit=%d", pattern_limit));
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("dump=%s", dump_path));
    void'($value$plusargs("dump_window=%s", dump_window));
    void'($value$plusargs("dump_pattern=%d", dump_pattern));
    void'($value$plusargs("dump_level=%d", dump_level));
    for (int chain = 0; chain < CELL_CHAINS; chain++) begin
      int inverted = 0;
      if (!$value$plusargs($sformatf("out_inverted%0d=%%d", chain), inverted)) begin
        $fatal(1, "pattern_check: FAIL no traced output inversion for chain %0d", chain);
      end
      chain_out_inverted[chain] = inverted[0];
    end
    if (pattern_path == "") $fatal(1, "pattern_check: FAIL no +patterns=FILE");
    if (select_path != "") read_selection();

    read_header();
    if (chains != CELL_CHAINS) $fatal(1, "pattern_check: FAIL %0d chains in the file, %0d traced", chains, CELL_CHAINS);
    half_ns = shift_period_ns / 2.0;
    if (mode == "faults" && !$value$plusargs("report_limit=%d", report_limit)) report_limit = 0;
    if (record_path != "") record_header();
    power_up();
    dump_all();

`ifndef PATTERN_LOAD
    if (mode != "serial") $fatal(1, "pattern_check: FAIL mode %s needs the load forces (PATTERN_LOAD)", mode);
`endif
`ifndef PATTERN_RECORD
    if (record_path != "") $fatal(1, "pattern_check: FAIL a recorded run needs PATTERN_RECORD");
`endif
    case (mode)
      "parallel": run_parallel(record_path != "", 1'b1);
      "serial": run_serial(record_path != "");
      "faults": run_faults();
      default: $fatal(1, "pattern_check: FAIL unknown mode %s", mode);
    endcase
    if (record_file != 0) $fclose(record_file);
    if (mode == "faults") $finish;

    $display("pattern_check: %s %s, %0d patterns, %0d bits compared, %0d mismatches (%0d unknown)%s", mode, model,
             applied, compared, mismatches, unknown_got,
             (mode == "parallel") ? $sformatf(", %0d cells wrong after the load", load_errors) : "");
    if (applied == 0) begin
      $error("pattern_check: FAIL no pattern applied");
    end else if (dump_path != "" && dump_window != "all" && dumped_windows != 1) begin
      $error("pattern_check: FAIL window %s %0d was not dumped", dump_window, dump_pattern);
    end else if (record_path != "") begin
      $display("pattern_check: RECORDED %0d patterns to %s", applied, record_path);
    end else if (mismatches != 0 || load_errors != 0) begin
      $error("pattern_check: FAIL %0d mismatches, first in pattern %0d", mismatches, first_failing);
    end else begin
      $display("pattern_check: PASS %s %s", mode, model);
    end
    $finish;
  end

endmodule
