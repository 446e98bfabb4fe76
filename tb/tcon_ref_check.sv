// ----------------------------------------------------------------------------
// tcon_ref_check.sv   Bench reference functions against the model's vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcon_ref_check;
  import tcon_ref_pkg::*;

  localparam string DIR = "tests/cases/ref/";

  logic [263:0] encode_vectors [2000];
  logic [263:0] decode_vectors [500];
  logic [67:0]  od_vectors [2000];
  logic [519:0] percentile_vectors [300];
  logic [91:0]  pattern_vectors [120];
  logic [59:0]  table_vectors [300];
  logic [47:0]  frame_vectors [1616];

  int errors;
  int checked;

  task automatic compare(string what, int index, logic [191:0] got, logic [191:0] expected);
    checked++;
    if (got !== expected) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH %s vector %0d: got %h expected %h", what, index, got, expected);
    end
  endtask

  initial begin
    tcon_model model;
    int        error;
    int        bound;

    errors  = 0;
    checked = 0;
    $readmemh({DIR, "codec_encode.hex"}, encode_vectors);
    $readmemh({DIR, "codec_decode.hex"}, decode_vectors);
    $readmemh({DIR, "overdrive.hex"}, od_vectors);
    $readmemh({DIR, "percentile.hex"}, percentile_vectors);
    $readmemh({DIR, "patterns.hex"}, pattern_vectors);
    $readmemh({DIR, "tables.hex"}, table_vectors);
    $readmemh({DIR, "frames.hex"}, frame_vectors);

    // Codec
    foreach (encode_vectors[i]) begin
      logic [63:0] word;
      word = codec_encode(encode_vectors[i][263:72], error);
      compare("encode word", i, 192'(word), 192'(encode_vectors[i][71:8]));
      compare("encode error", i, 192'(error), 192'(encode_vectors[i][7:0]));
    end
    foreach (decode_vectors[i]) begin
      logic [191:0] pixels;
      pixels = codec_decode(decode_vectors[i][263:200], bound);
      compare("decode pixels", i, pixels, decode_vectors[i][199:8]);
      compare("decode bound", i, 192'(bound), 192'(decode_vectors[i][7:0]));
    end

    // Overdrive channel
    foreach (od_vectors[i]) begin
      int current;
      int previous;
      int result;
      current  = int'(od_vectors[i][35:28]);
      previous = int'(od_vectors[i][27:20]);
      bound    = int'(od_vectors[i][19:12]);
      if (od_bypassed(current, previous, bound, od_vectors[i][8]))
        result = current;
      else
        result = od_interpolate(od_vectors[i][67:36], current, previous);
      compare("overdrive", i, 192'(result), 192'(od_vectors[i][7:0]));
    end

    // Percentile
    foreach (percentile_vectors[i])
      compare("percentile", i, 192'(percentile_level(percentile_vectors[i][519:8])),
              192'(percentile_vectors[i][7:0]));

    // Patterns and line CRC
    foreach (pattern_vectors[i]) begin
      int          kind;
      logic [31:0] seed;
      logic [23:0] flip;
      int          y;
      logic [15:0] crc;
      kind = int'(pattern_vectors[i][91:88]);
      seed = 32'(pattern_vectors[i][87:64]);
      flip = pattern_vectors[i][60] ? 24'hFFFFFF : 24'h0;
      y    = int'(pattern_vectors[i][59:52]);
      crc  = 16'hFFFF;
      for (int x = 0; x < WIDTH; x += 2)
        for (int k = 0; k < 3; k++)
          crc = crc16_word(crc, pair_word(image_pixel(kind, seed, x, y) ^ flip,
                                          image_pixel(kind, seed, x + 1, y) ^ flip, k));
      compare("pattern pixel", i, 192'(image_pixel(kind, seed, int'(pattern_vectors[i][51:40]), y) ^ flip),
              192'(pattern_vectors[i][39:16]));
      compare("line crc", i, 192'(crc), 192'(pattern_vectors[i][15:0]));
    end

    // Tables
    foreach (table_vectors[i])
      compare("table cell", i, 192'(table_cell(32'(table_vectors[i][59:44]), int'(table_vectors[i][43:40]),
                                               int'(table_vectors[i][39:32]))),
              192'(table_vectors[i][31:0]));

    // Frames: two 4-line frames with overdrive, a store frame and the levels
    model = new();
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++)
        for (int n = 0; n < 256; n++) begin
          model.tables[s][c][n]      = table_cell(32'(11 + s), c, n);
          model.table_known[s][c][n] = 2'b11;
        end
    model.od_enable = 1;
    for (int frame = 0; frame < 2; frame++) begin
      model.accept_link_frame();
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < WIDTH; x++)
          model.line_in[x] = image_pixel(MIXED, 32'd77, x, y) ^ (frame == 1 ? 24'hFFFFFF : 24'h0);
        model.link_line(y);
        if (frame == 1)
          for (int x = 0; x < WIDTH; x++)
            compare("link frame", y * WIDTH + x, 192'(model.line_out[x]), 192'(frame_vectors[y * WIDTH + x][47:24]));
      end
      model.complete_link_frame();
    end
    for (int y = 0; y < 4; y++) begin
      model.store_line(y);
      for (int x = 0; x < WIDTH; x++)
        compare("store frame", y * WIDTH + x, 192'(model.line_out[x]), 192'(frame_vectors[y * WIDTH + x][23:0]));
    end
    for (int z = 0; z < ZONES; z++)
      compare("level", z, 192'(model.levels[z]), 192'(frame_vectors[1600 + z][47:24]));

    $display("checked %0d values, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 0)
      $display("REF PASS");
    else
      $display("REF FAIL");
    $finish;
  end

endmodule
