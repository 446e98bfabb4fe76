// ----------------------------------------------------------------------------
// tcon_ref_pkg.sv   Reference functions and test patterns of the bench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package tcon_ref_pkg;

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------

  localparam int WIDTH           = 400;
  localparam int MAX_LINES       = 240;
  localparam int GROUPS_PER_LINE = 50;
  localparam int GROUPS          = GROUPS_PER_LINE * MAX_LINES;
  localparam int WORDS_PER_LINE  = 600;
  localparam int HIST_WORDS      = 512;
  localparam int ZONES           = 16;
  localparam int BINS            = 32;
  localparam logic [15:0] FRAME_START = 16'hF5A0;

  // Image kinds
  localparam int MIXED = 0;
  localparam int FLAT  = 1;
  localparam int BIN_RUNS = 2;

  // A frame as the link receiver sends it
  typedef struct {
    int          id;
    int          kind;
    logic [31:0] seed;
    logic [23:0] flip;
    int          lines;
    int          crc_error_line;
    bit          after_stop;
    int          lead_control;
    int          hold_line;
    bit          aborted;
    longint      link_cycles;
    int          stalls;
  } link_frame_t;

  // --------------------------------------------------------------------------
  // Codec
  // --------------------------------------------------------------------------

  function automatic int codec_step(input int q);
    case (q)
      0:       return 1;
      1:       return 2;
      2:       return 4;
      3:       return 6;
      4:       return 10;
      5:       return 16;
      6:       return 32;
      default: return 64;
    endcase
  endfunction

  function automatic int codec_bound(input int q);
    return (q == 0) ? 2 : codec_step(q);
  endfunction

  function automatic int clamp8(input int value);
    if (value < 0)
      return 0;
    if (value > 255)
      return 255;
    return value;
  endfunction

  function automatic int code_level(input int code, input int step);
    case (code)
      0:       return -3 * step;
      1:       return -step;
      2:       return step;
      default: return 3 * step;
    endcase
  endfunction

  function automatic int sample(input logic [191:0] group, input int p, input int c);
    return int'(group[24 * p + 16 - 8 * c +: 8]);
  endfunction

  function automatic logic [63:0] codec_encode(input logic [191:0] group, output int chosen_error);
    logic [63:0] best_word;
    int          best_error;
    best_error = -1;
    best_word  = '0;
    for (int q = 0; q < 8; q++) begin
      int          step;
      int          error;
      int          rec [3];
      logic [63:0] word;
      step  = codec_step(q);
      error = 0;
      word  = '0;
      word[63:61] = 3'(q);
      for (int c = 0; c < 3; c++) begin
        int base;
        base   = sample(group, 0, c) >> 2;
        rec[c] = base * 4 + 2;
        word[55 - 6 * c +: 6] = 6'(base);
        if (sample(group, 0, c) - rec[c] > error)
          error = sample(group, 0, c) - rec[c];
        if (rec[c] - sample(group, 0, c) > error)
          error = rec[c] - sample(group, 0, c);
      end
      for (int p = 1; p < 8; p++) begin
        for (int c = 0; c < 3; c++) begin
          int diff;
          int code;
          int k;
          diff = sample(group, p, c) - rec[c];
          if (diff < -2 * step)
            code = 0;
          else if (diff < 0)
            code = 1;
          else if (diff < 2 * step)
            code = 2;
          else
            code = 3;
          rec[c] = clamp8(rec[c] + code_level(code, step));
          k = (p - 1) * 3 + c;
          word[41 - 2 * k +: 2] = 2'(code);
          if (sample(group, p, c) - rec[c] > error)
            error = sample(group, p, c) - rec[c];
          if (rec[c] - sample(group, p, c) > error)
            error = rec[c] - sample(group, p, c);
        end
      end
      if ((error <= codec_bound(q) || q == 7) && (best_error < 0 || error < best_error)) begin
        best_error = error;
        best_word  = word;
      end
    end
    chosen_error = best_error;
    return best_word;
  endfunction

  function automatic logic [191:0] codec_decode(input logic [63:0] word, output int bound);
    logic [191:0] pixels;
    int           step;
    int           rec [3];
    step  = codec_step(int'(word[63:61]));
    bound = codec_bound(int'(word[63:61]));
    for (int c = 0; c < 3; c++) begin
      rec[c] = int'(word[55 - 6 * c +: 6]) * 4 + 2;
      pixels[16 - 8 * c +: 8] = 8'(rec[c]);
    end
    for (int p = 1; p < 8; p++) begin
      for (int c = 0; c < 3; c++) begin
        int k;
        k = (p - 1) * 3 + c;
        rec[c] = clamp8(rec[c] + code_level(int'(word[41 - 2 * k +: 2]), step));
        pixels[24 * p + 16 - 8 * c +: 8] = 8'(rec[c]);
      end
    end
    return pixels;
  endfunction

  // --------------------------------------------------------------------------
  // Overdrive
  // --------------------------------------------------------------------------

  function automatic int od_interpolate(input logic [31:0] cell_word, input int current, input int previous);
    int fx;
    int fy;
    fx = current & 15;
    fy = previous & 15;
    return (int'(cell_word[7:0]) * (16 - fx) * (16 - fy) + int'(cell_word[23:16]) * fx * (16 - fy)
          + int'(cell_word[15:8]) * (16 - fx) * fy + int'(cell_word[31:24]) * fx * fy + 128) >> 8;
  endfunction

  function automatic int od_cell_index(input int current, input int previous);
    return (current >> 4) * 16 + (previous >> 4);
  endfunction

  function automatic bit od_bypassed(input int current, input int previous, input int bound, input bit bypass);
    return bypass && (current - previous <= bound) && (previous - current <= bound);
  endfunction

  // --------------------------------------------------------------------------
  // Dimming
  // --------------------------------------------------------------------------

  function automatic int zone_of(input int x, input int y);
    return (y / 60) * 4 + x / 100;
  endfunction

  function automatic int bin_of(input logic [23:0] pixel);
    logic [7:0] level;
    level = pixel[23:16];
    if (pixel[15:8] > level)
      level = pixel[15:8];
    if (pixel[7:0] > level)
      level = pixel[7:0];
    return int'(level >> 3);
  endfunction

  // Bin b of the counts in bits 16b+15 to 16b
  function automatic int percentile_level(input logic [511:0] counts);
    int total;
    int running;
    total = 0;
    for (int b = 0; b < BINS; b++)
      total += int'(counts[16 * b +: 16]);
    if (total == 0)
      return 0;
    running = 0;
    for (int b = 0; b < BINS; b++) begin
      running += int'(counts[16 * b +: 16]);
      if (100 * running >= 99 * total)
        return 8 * b + 7;
    end
    return 8 * (BINS - 1) + 7;
  endfunction

  // --------------------------------------------------------------------------
  // Link words
  // --------------------------------------------------------------------------

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Word k of a pixel pair: {R0,G0}, {B0,R1}, {G1,B1}
  function automatic logic [15:0] pair_word(input logic [23:0] first, input logic [23:0] second, input int k);
    case (k)
      0:       return first[23:8];
      1:       return {first[7:0], second[23:16]};
      default: return second[15:0];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Test patterns
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [23:0] mixed_pixel(input logic [31:0] seed, input int x, input int y);
    logic [31:0] noise;
    logic [31:0] region;
    noise  = mix32(seed * 32'h9E3779B1 + 32'(y * WIDTH + x));
    region = mix32(seed * 32'h85EBCA77 + 32'((y >> 2) * 64 + (x >> 3)));
    case (region[1:0])
      2'd0: return noise[23:0];

      // Gray ramp with a slight tint
      2'd1: begin
        logic [7:0] value;
        value = 8'(x * 3 + y * 7 + int'(seed) * 13);
        return {value, value ^ 8'(y & 3), value ^ 8'(x & 1)};
      end

      // Flat group colour with noise of its own amplitude
      2'd2: begin
        logic [31:0] colour;
        logic [23:0] spread;
        int          amplitude;
        colour    = mix32(seed + 32'((y << 12) + (x >> 3)));
        amplitude = (2 << (int'(colour[31:24]) % 6)) - 1;
        spread    = 24'(amplitude * 32'h010101);
        return (colour[23:0] & ~spread) | (noise[23:0] & spread);
      end

      // Hard edges every four pixels
      default: begin
        logic [31:0] first;
        first = mix32(seed ^ 32'h5A5A5A5A ^ 32'(y >> 3));
        return ((x >> 2) & 1) != 0 ? first[23:0] : first[23:0] ^ 24'hFFFFFF;
      end
    endcase
  endfunction

  function automatic logic [23:0] bins_pixel(input logic [31:0] seed, input int x, input int y);
    localparam logic [12:0] PATTERN = 13'b0001110110010;
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] value;
    low   = 8'(seed * 8) & 8'hF8;
    high  = 8'(low + 8 * (1 + (seed & 7))) & 8'hF8;
    value = (PATTERN[(x + y * 5) % 13] ? high : low) | 8'((x + y) & 7);
    return {value, value >> 1, value >> 2};
  endfunction

  function automatic logic [23:0] image_pixel(input int kind, input logic [31:0] seed, input int x, input int y);
    case (kind)
      FLAT:     return seed[23:0];
      BIN_RUNS: return bins_pixel(seed, x, y);
      default:  return mixed_pixel(seed, x, y);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Overdrive tables
  // --------------------------------------------------------------------------

  function automatic int table_point(input logic [31:0] seed, input int color, input int a, input int b);
    int          current;
    int          previous;
    int          gain;
    int          boost;
    int          noise;
    logic [31:0] hash;
    current  = (16 * a > 255) ? 255 : 16 * a;
    previous = (16 * b > 255) ? 255 : 16 * b;
    gain     = 4 + color + int'(seed & 3);
    boost    = (((current - previous) * gain + 8 * 4096) >> 3) - 4096;
    hash     = mix32(seed * 32'h27D4EB2F + 32'((color << 16) + (a << 8) + b));
    noise    = int'(hash % 7) - 3;
    return clamp8(current + boost + noise);
  endfunction

  function automatic logic [31:0] table_cell(input logic [31:0] seed, input int color, input int cell_number);
    int i;
    int j;
    i = cell_number >> 4;
    j = cell_number & 15;
    return {8'(table_point(seed, color, i + 1, j + 1)), 8'(table_point(seed, color, i + 1, j)),
            8'(table_point(seed, color, i, j + 1)), 8'(table_point(seed, color, i, j))};
  endfunction

  // --------------------------------------------------------------------------
  // Display model
  // --------------------------------------------------------------------------

  // Frame store, tables and histogram as the panel should show them, one line at a time
  class tcon_model;
    logic [63:0] store [GROUPS];
    bit          store_valid;
    bit          od_enable;
    bit          od_bypass;
    bit          frame_bypass;
    int          od_set;
    bit          swap_pending;
    logic [31:0] tables [2][3][256];
    bit [1:0]    table_known [2][3][256];
    int          counts [HIST_WORDS];
    int          finished [HIST_WORDS];
    int          levels [ZONES];
    bit          hist_valid;
    bit          frame_od;
    int          frame_set;
    int          unknown_cells;
    logic [23:0] line_in [WIDTH];
    logic [23:0] line_out [WIDTH];

    function new();
      reset();
      for (int s = 0; s < 2; s++)
        for (int c = 0; c < 3; c++)
          for (int n = 0; n < 256; n++) begin
            tables[s][c][n]      = '0;
            table_known[s][c][n] = 2'b00;
          end
      for (int i = 0; i < HIST_WORDS; i++)
        finished[i] = 0;
      for (int z = 0; z < ZONES; z++)
        levels[z] = 0;
      hist_valid = 0;
    endfunction

    // Chip reset clears the registers and flags, but not the memories
    function void reset();
      store_valid   = 0;
      od_enable     = 0;
      od_bypass     = 1;
      frame_bypass  = 1;
      od_set        = 0;
      swap_pending  = 0;
      frame_od      = 0;
      frame_set     = 0;
      unknown_cells = 0;
      hist_valid    = 0;
      for (int z = 0; z < ZONES; z++)
        levels[z] = 0;
    endfunction

    // March C- ends with every word at 0
    function void bist();
      for (int s = 0; s < 2; s++)
        for (int c = 0; c < 3; c++)
          for (int n = 0; n < 256; n++) begin
            tables[s][c][n]      = '0;
            table_known[s][c][n] = 2'b11;
          end
      store_valid = 0;
      od_enable   = 0;
    endfunction

    function void write_table(int color, int cell_number, int half, logic [15:0] data);
      int inactive;
      inactive = 1 - od_set;
      tables[inactive][color][cell_number][16 * half +: 16] = data;
      table_known[inactive][color][cell_number][half]       = 1'b1;
    endfunction

    function void accept_link_frame();
      if (swap_pending)
        od_set = 1 - od_set;
      swap_pending = 0;
      frame_od     = od_enable && store_valid;
      frame_bypass = od_bypass;
      frame_set    = od_set;
      for (int i = 0; i < HIST_WORDS; i++)
        counts[i] = 0;
    endfunction

    function logic [23:0] overdrive_pixel(logic [23:0] current, logic [23:0] previous, int bound);
      logic [23:0] result;
      for (int c = 0; c < 3; c++) begin
        int cur;
        int prev;
        int cell_number;
        cur  = int'(current[16 - 8 * c +: 8]);
        prev = int'(previous[16 - 8 * c +: 8]);
        cell_number = od_cell_index(cur, prev);
        if (od_bypassed(cur, prev, bound, frame_bypass))
          result[16 - 8 * c +: 8] = 8'(cur);
        else begin
          if (table_known[frame_set][c][cell_number] != 2'b11)
            unknown_cells++;
          result[16 - 8 * c +: 8] = 8'(od_interpolate(tables[frame_set][c][cell_number], cur, prev));
        end
      end
      return result;
    endfunction

    // Takes line_in from the link and gives line_out as the panel shows it
    function void link_line(int y);
      for (int g = 0; g < GROUPS_PER_LINE; g++) begin
        logic [191:0] group;
        logic [191:0] previous;
        int           bound;
        int           error;
        int           index;
        index = y * GROUPS_PER_LINE + g;
        for (int p = 0; p < 8; p++)
          group[24 * p +: 24] = line_in[8 * g + p];
        previous = codec_decode(store[index], bound);
        for (int p = 0; p < 8; p++) begin
          logic [23:0] current;
          current = line_in[8 * g + p];
          line_out[8 * g + p] = frame_od ? overdrive_pixel(current, previous[24 * p +: 24], bound) : current;
          counts[zone_of(8 * g + p, y) * BINS + bin_of(current)]++;
        end
        store[index] = codec_encode(group, error);
      end
    endfunction

    function void complete_link_frame();
      store_valid = 1;
      hist_valid  = 1;
      for (int i = 0; i < HIST_WORDS; i++)
        finished[i] = counts[i];
      for (int z = 0; z < ZONES; z++) begin
        logic [511:0] zone_bins;
        for (int b = 0; b < BINS; b++)
          zone_bins[16 * b +: 16] = 16'(finished[z * BINS + b]);
        levels[z] = percentile_level(zone_bins);
      end
    endfunction

    function void abort_link_frame();
      store_valid = 0;
    endfunction

    function void store_line(int y);
      for (int g = 0; g < GROUPS_PER_LINE; g++) begin
        logic [191:0] pixels;
        int           bound;
        pixels = codec_decode(store[y * GROUPS_PER_LINE + g], bound);
        for (int p = 0; p < 8; p++)
          line_out[8 * g + p] = store_valid ? pixels[24 * p +: 24] : 24'h0;
      end
    endfunction
  endclass

endpackage
