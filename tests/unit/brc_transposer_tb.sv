// Transposer and filter unit bench

`timescale 1ns / 1ps

module brc_transposer_tb;
  import brc_pkg::*;

  parameter int BAND_LINES = 32;

  // Folder of the reference model's band vectors, which are made for 24 lines
  parameter string CASES = "";
  localparam int MACROS = band_macros(BAND_LINES);
  localparam int LW = line_bits(BAND_LINES);
  localparam int LOW_BL = low_lines(BAND_LINES);
  localparam int LINES = 2 * BAND_LINES;
  localparam int MAX_WIDTH = 64 * LINE_WORDS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Band buffer ports
  logic dec_wr_valid = 1'b0;
  logic [LW-1:0] dec_wr_line = '0;
  logic [6:0] dec_wr_word = '0;
  logic [63:0] dec_wr_data = '0;
  logic dec_wr_ready;
  logic dec_rd_valid = 1'b0;
  logic [LW-1:0] dec_rd_line = '0;
  logic [6:0] dec_rd_word = '0;
  logic dec_rd_ready;
  logic dec_rd_data_valid;
  logic [63:0] dec_rd_data;
  logic band_close = 1'b0;
  logic band_close_half = 1'b0;
  logic [5:0] band_close_lines = '0;
  logic [12:0] band_close_width = '0;
  logic band_close_first = 1'b0;
  logic band_close_number_lsb = 1'b0;
  logic [1:0] half_free;
  logic tr_rd_valid;
  logic [LW-1:0] tr_rd_line;
  logic [6:0] tr_rd_word;
  logic tr_rd_ready;
  logic tr_rd_data_valid;
  logic [63:0] tr_rd_data;
  logic band_valid;
  logic band_half;
  logic [5:0] band_lines;
  logic [12:0] band_width;
  logic band_first;
  logic band_number_lsb;
  logic band_release;
  logic [MACROS-1:0] sram_men;
  logic [MACROS-1:0] sram_wen;
  logic [MACROS-1:0] sram_ren;
  logic [MACROS-1:0][9:0] sram_addr;
  logic [MACROS-1:0][63:0] sram_din;
  logic [MACROS-1:0][63:0] sram_bm;
  logic [MACROS-1:0][63:0] sram_dout;

  // Rotated lines, with a gate between transposer and filter
  logic rot_valid;
  logic [BAND_LINES-1:0] rot_data;
  logic rot_ready;
  logic rot_first;
  logic rot_last;
  logic [5:0] rot_lines;
  logic rot_image_first;
  logic rot_number_lsb;
  logic filter_rot_valid;
  logic filter_rot_ready;
  logic rot_gate = 1'b1;
  logic filter_off = 1'b0;

  assign rot_ready = filter_off ? 1'b1 : rot_gate && filter_rot_ready;
  assign filter_rot_valid = !filter_off && rot_gate && rot_valid;

  // Filter outputs
  logic lo_valid;
  logic [LOW_BL-1:0] lo_data;
  logic lo_ready = 1'b0;
  logic lo_first;
  logic lo_last;
  logic [5:0] lo_lines;
  logic lo_image_first;
  logic lo_number_lsb;
  logic pair_valid;
  logic pair_ready = 1'b0;
  logic [BAND_LINES-1:0] pair_hi0;
  logic [BAND_LINES-1:0] pair_hi1;
  logic pair_has_hi1;
  logic [LOW_BL-1:0] pair_lo;
  logic pair_first;
  logic pair_last;
  logic [5:0] pair_lines;
  logic pair_image_first;
  logic pair_number_lsb;

  brc_band_buffer #(.BAND_LINES(BAND_LINES)) buffer (.*);

  brc_transposer #(.BAND_LINES(BAND_LINES)) transposer (.*);

  brc_rr_filter #(.BAND_LINES(BAND_LINES)) filter (
    .clk,
    .rst_n,
    .rot_valid(filter_rot_valid),
    .rot_data,
    .rot_ready(filter_rot_ready),
    .rot_first,
    .rot_last,
    .rot_lines,
    .rot_image_first,
    .rot_number_lsb,
    .lo_valid,
    .lo_data,
    .lo_ready,
    .lo_first,
    .lo_last,
    .lo_lines,
    .lo_image_first,
    .lo_number_lsb,
    .pair_valid,
    .pair_ready,
    .pair_hi0,
    .pair_hi1,
    .pair_has_hi1,
    .pair_lo,
    .pair_first,
    .pair_last,
    .pair_lines,
    .pair_image_first,
    .pair_number_lsb
  );

  // Macro models
  logic [63:0] memory [MACROS][1024];

  always @(posedge clk) begin
    for (int k = 0; k < MACROS; k++) begin
      if (sram_men[k] && sram_wen[k]) begin
        memory[k][sram_addr[k]] <= (sram_din[k] & sram_bm[k]) | (memory[k][sram_addr[k]] & ~sram_bm[k]);
      end
      if (sram_men[k] && sram_ren[k]) begin
        sram_dout[k] <= memory[k][sram_addr[k]];
      end
    end
  end

  typedef struct packed {
    logic [BAND_LINES-1:0] data;
    logic first;
    logic last;
    logic [5:0] lines;
    logic image_first;
    logic number;
  } rot_beat_t;

  typedef struct packed {
    logic [LOW_BL-1:0] data;
    logic first;
    logic last;
    logic [5:0] lines;
    logic image_first;
    logic number;
  } lo_beat_t;

  typedef struct packed {
    logic [BAND_LINES-1:0] hi0;
    logic [BAND_LINES-1:0] hi1;
    logic has_hi1;
    logic [LOW_BL-1:0] lo;
    logic first;
    logic last;
    logic [5:0] lines;
    logic image_first;
    logic number;
  } pair_beat_t;

  rot_beat_t rot_expected [$];
  lo_beat_t lo_expected [$];
  pair_beat_t pair_expected [$];
  int errors = 0;
  int rot_count = 0;
  int lo_count = 0;
  int pair_count = 0;
  int releases = 0;
  int run = 0;
  int longest_run = 0;

  // Check every beat against the expected queues
  always @(posedge clk) begin
    if (rot_valid && rot_ready) begin
      rot_beat_t seen;
      seen = '{rot_data, rot_first, rot_last, rot_lines, rot_image_first, rot_number_lsb};
      rot_count++;
      run++;
      if (run > longest_run) begin
        longest_run = run;
      end
      if (rot_expected.size() == 0) begin
        $display("ERROR: rotated line %0d not expected", rot_count);
        errors++;
      end else if (seen !== rot_expected[0]) begin
        $display("ERROR: rotated line %0d is %h first %0d last %0d, expected %h first %0d last %0d",
                 rot_count, rot_data, rot_first, rot_last, rot_expected[0].data, rot_expected[0].first, rot_expected[0].last);
        errors++;
        void'(rot_expected.pop_front());
      end else begin
        void'(rot_expected.pop_front());
      end
    end else begin
      run = 0;
    end
    if (lo_valid && lo_ready) begin
      lo_beat_t seen;
      seen = '{lo_data, lo_first, lo_last, lo_lines, lo_image_first, lo_number_lsb};
      lo_count++;
      if (lo_expected.size() == 0) begin
        $display("ERROR: low-resolution line %0d not expected", lo_count);
        errors++;
      end else begin
        if (seen !== lo_expected[0]) begin
          $display("ERROR: low-resolution line %0d is %h, expected %h", lo_count, lo_data, lo_expected[0].data);
          errors++;
        end
        void'(lo_expected.pop_front());
      end
    end
    if (pair_valid && pair_ready) begin
      pair_beat_t seen;
      seen = '{pair_hi0, pair_hi1, pair_has_hi1, pair_lo, pair_first, pair_last, pair_lines, pair_image_first, pair_number_lsb};
      pair_count++;
      if (pair_expected.size() == 0) begin
        $display("ERROR: line pair %0d not expected", pair_count);
        errors++;
      end else begin
        if (seen !== pair_expected[0]) begin
          $display("ERROR: line pair %0d is %h %h %h, expected %h %h %h", pair_count,
                   pair_hi0, pair_hi1, pair_lo, pair_expected[0].hi0, pair_expected[0].hi1, pair_expected[0].lo);
          errors++;
        end
        void'(pair_expected.pop_front());
      end
    end
    if (band_release) begin
      releases++;
    end
  end

  // Random readiness, with a chance of long stalls
  int ready_percent = 100;

  always @(negedge clk) begin
    rot_gate <= $urandom_range(0, 99) < ready_percent;
    lo_ready <= $urandom_range(0, 99) < ready_percent;
    pair_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Decoder reads on the other half keep the macros busy
  logic reads_on = 1'b0;
  logic dec_rd_fire = 1'b0;
  int write_half = 0;

  always @(posedge clk) begin
    dec_rd_fire <= dec_rd_valid && dec_rd_ready;
  end

  always @(negedge clk) begin
    if (!dec_rd_valid || dec_rd_fire) begin
      dec_rd_valid <= reads_on && $urandom_range(0, 2) == 0;
      dec_rd_line <= LW'($urandom_range(0, LINES - 1));
      dec_rd_word <= 7'($urandom_range(0, LINE_WORDS - 1));
    end
  end

  // Band contents and reference results
  logic [63:0] source [BAND_LINES][LINE_WORDS];
  logic [BAND_LINES-1:0] rotated [];
  logic [LOW_BL-1:0] low [];

  function automatic logic [63:0] random_word(input int density);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    a = {$urandom(), $urandom()};
    b = {$urandom(), $urandom()};
    c = {$urandom(), $urandom()};
    case (density)
      0: return a & b & c;
      1: return a;
      2: return a | b | c;
      default: return 64'haaaa_aaaa_aaaa_aaaa;
    endcase
  endfunction

  function automatic logic rotated_pixel(input int r, input int i, input int lines, input int height);
    if (r < 0 || r >= height || i < 0 || i >= lines) begin
      return 1'b0;
    end
    return rotated[r][i];
  endfunction

  function automatic logic low_pixel(input int j, input int i, input int low_width, input int low_height);
    if (j < 0 || j >= low_height || i < 0 || i >= low_width) begin
      return 1'b0;
    end
    return low[j][i];
  endfunction

  // Work out the rotated and low-resolution lines of one band
  task automatic reference(input int lines, input int width);
    int height;
    int low_height;
    int low_width;
    int x;
    int weight;
    logic [BAND_LINES-1:0] line;
    logic [LOW_BL-1:0] low_line;
    height = width;
    low_height = (height + 1) / 2;
    low_width = (lines + 1) / 2;
    rotated = new[height];
    for (int r = 0; r < height; r++) begin
      line = '0;
      x = width - 1 - r;
      for (int i = 0; i < lines; i++) begin
        line[i] = source[i][x >> 6][63 - (x & 63)];
      end
      rotated[r] = line;
    end
    low = new[low_height];
    for (int j = 0; j < low_height; j++) begin
      low_line = '0;
      low[j] = '0;
      for (int i = 0; i < low_width; i++) begin
        weight = 4 * rotated_pixel(2 * j, 2 * i, lines, height)
               + 2 * (rotated_pixel(2 * j - 1, 2 * i, lines, height) + rotated_pixel(2 * j + 1, 2 * i, lines, height)
                    + rotated_pixel(2 * j, 2 * i - 1, lines, height) + rotated_pixel(2 * j, 2 * i + 1, lines, height))
               + rotated_pixel(2 * j - 1, 2 * i - 1, lines, height) + rotated_pixel(2 * j - 1, 2 * i + 1, lines, height)
               + rotated_pixel(2 * j + 1, 2 * i - 1, lines, height) + rotated_pixel(2 * j + 1, 2 * i + 1, lines, height)
               - 3 * (low_pixel(j - 1, i - 1, low_width, low_height) + low_pixel(j - 1, i, low_width, low_height)
                    + low_pixel(j - 1, i + 1, low_width, low_height) + low_pixel(j, i - 1, low_width, low_height));
        low_line[i] = weight > 4;
        low[j] = low_line;
      end
    end
  endtask

  // Queue the beats that one band must produce
  task automatic expect_beats(input int lines, input int width, input logic image_first, input logic number, input logic with_filter);
    int height;
    int low_height;
    height = width;
    low_height = (height + 1) / 2;
    for (int r = 0; r < height; r++) begin
      rot_expected.push_back('{rotated[r], r == 0, r == height - 1, 6'(lines), image_first, number});
    end
    if (with_filter) begin
      for (int j = 0; j < low_height; j++) begin
        lo_expected.push_back('{low[j], j == 0, j == low_height - 1, 6'((lines + 1) / 2), image_first, number});
        pair_expected.push_back('{rotated[2 * j], 2 * j + 1 < height ? rotated[2 * j + 1] : '0, 2 * j + 1 < height,
                                  low[j], j == 0, j == low_height - 1, 6'(lines), image_first, number});
      end
    end
  endtask

  // Write one band through the decoder port and close it
  // Write one band through the decoder port and close it
  task automatic write_band(input int lines, input int width, input logic image_first,
                            input logic number, input logic with_filter, input int idle_percent);
    int words;
    int half;
    words = (width + 63) / 64;
    half = write_half;
    write_half = 1 - write_half;
    while (!half_free[half]) begin
      @(negedge clk);
    end
    for (int i = 0; i < lines; i++) begin
      for (int w = 0; w < words; w++) begin
        while ($urandom_range(0, 99) < idle_percent) begin
          dec_wr_valid = 1'b0;
          @(negedge clk);
        end
        dec_wr_valid = 1'b1;
        dec_wr_line = LW'(half * BAND_LINES + i);
        dec_wr_word = 7'(w);
        dec_wr_data = source[i][w];
        #1;
        while (!dec_wr_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
      end
    end
    dec_wr_valid = 1'b0;
    expect_beats(lines, width, image_first, number, with_filter);
    band_close = 1'b1;
    band_close_half = 1'(half);
    band_close_lines = 6'(lines);
    band_close_width = 13'(width);
    band_close_first = image_first;
    band_close_number_lsb = number;
    @(negedge clk);
    band_close = 1'b0;
  endtask

  // Random band contents, checked against the bench's own filter
  task automatic send_band(input int lines, input int width, input int density, input logic image_first,
                           input logic number, input logic with_filter, input int idle_percent);
    int words;
    words = (width + 63) / 64;
    for (int i = 0; i < lines; i++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        source[i][w] = w < words ? random_word(density) : '0;
        if (w == words - 1 && width % 64 != 0) begin
          source[i][w] = source[i][w] & ~(64'hffff_ffff_ffff_ffff >> (width % 64));
        end
      end
    end
    reference(lines, width);
    write_band(lines, width, image_first, number, with_filter, idle_percent);
  endtask

  // Band contents and results from the reference model's vectors
  logic [63:0] case_words [BAND_LINES * LINE_WORDS];
  logic [BAND_LINES-1:0] case_rotated [MAX_WIDTH];
  logic [LOW_BL-1:0] case_low [MAX_WIDTH / 2];

  // Count the data lines of a vector file
  task automatic check_entries(input string path, input int expected);
    int file;
    int entries;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
      return;
    end
    entries = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        entries++;
      end
    end
    $fclose(file);
    if (entries != expected) begin
      $display("ERROR: %s holds %0d entries, not %0d", path, entries, expected);
      errors++;
    end
  endtask

  task automatic send_model_band(input string name, input int lines, input int width);
    int words;
    int mismatches;
    words = (width + 63) / 64;
    check_entries({CASES, "/band_", name, "_lines.hex"}, lines * words);
    check_entries({CASES, "/rot_", name, ".hex"}, width);
    check_entries({CASES, "/low_", name, ".hex"}, (width + 1) / 2);
    $readmemh({CASES, "/band_", name, "_lines.hex"}, case_words);
    $readmemh({CASES, "/rot_", name, ".hex"}, case_rotated);
    $readmemh({CASES, "/low_", name, ".hex"}, case_low);
    for (int i = 0; i < lines; i++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        source[i][w] = w < words ? case_words[i * words + w] : '0;
      end
    end

    // Hold the bench's own filter to the model first
    reference(lines, width);
    mismatches = 0;
    for (int r = 0; r < width; r++) begin
      if (rotated[r] !== case_rotated[r]) mismatches++;
    end
    for (int j = 0; j < (width + 1) / 2; j++) begin
      if (low[j] !== case_low[j]) mismatches++;
    end
    if (mismatches != 0) begin
      $display("ERROR: bench reference differs from the model in %0d lines of band %s", mismatches, name);
      errors++;
    end
    for (int r = 0; r < width; r++) begin
      rotated[r] = case_rotated[r];
    end
    for (int j = 0; j < (width + 1) / 2; j++) begin
      low[j] = case_low[j];
    end
    write_band(lines, width, 1'b1, 1'b0, 1'b1, 0);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((rot_expected.size() != 0 || lo_expected.size() != 0 || pair_expected.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    if (rot_expected.size() != 0 || lo_expected.size() != 0 || pair_expected.size() != 0) begin
      $display("ERROR: %0d rotated, %0d low and %0d pair beats never came",
               rot_expected.size(), lo_expected.size(), pair_expected.size());
      errors++;
      rot_expected.delete();
      lo_expected.delete();
      pair_expected.delete();
    end
  endtask

  task automatic check_quiet(input string when);
    if (rot_valid || lo_valid || pair_valid || tr_rd_valid || band_release || band_valid || filter_rot_ready
        || half_free != 2'b11 || dec_wr_ready) begin
      $display("ERROR: an output is active %s", when);
      errors++;
    end
  endtask

  // Cut a wide band short with a reset, then write the next band from the first cycle
  task automatic reset_in_band();
    int start;
    ready_percent = 80;
    send_band(BAND_LINES, 1000, 1, 1'b1, 1'b0, 1'b1, 0);
    start = rot_count;
    while (rot_count < start + 300) begin
      @(negedge clk);
    end
    #2;
    rst_n = 1'b0;
    rot_expected.delete();
    lo_expected.delete();
    pair_expected.delete();
    #1;
    check_quiet("just after reset asserts");
    repeat (3) begin
      @(negedge clk);
      #1;
      check_quiet("in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    write_half = 0;
    send_band(BAND_LINES - 3, 333, 2, 1'b1, 1'b1, 1'b1, 0);
  endtask

  int cases [13][3];
  longint start_time;
  int peak_run;

  initial begin
    $display("transposer bench: BAND_LINES %0d, %0d macros", BAND_LINES, MACROS);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Measure the peak rate with the filter taken out
    $display("peak rate, filter bypassed");
    filter_off = 1'b1;
    send_band(BAND_LINES, 256, 1, 1'b1, 1'b0, 1'b0, 0);
    drain(20000);
    peak_run = longest_run;
    if (peak_run < 64) begin
      $display("ERROR: longest run of rotated lines is %0d cycles, not 64", peak_run);
      errors++;
    end
    $display("  longest run of rotated lines: %0d", peak_run);
    filter_off = 1'b0;

    // Lines, width and density of each band
    cases = '{
      '{BAND_LINES, 5120, 1},
      '{BAND_LINES, 1, 1},
      '{BAND_LINES, 63, 0},
      '{BAND_LINES, 64, 2},
      '{BAND_LINES, 65, 3},
      '{8, 130, 1},
      '{1, 77, 1},
      '{1, 1, 2},
      '{7, 65, 2},
      '{BAND_LINES - 1, 200, 1},
      '{2, 3, 2},
      '{3, 128, 0},
      '{BAND_LINES, 5120, 3}
    };

    if (CASES != "") begin
      $display("model vectors from %s", CASES);
      ready_percent = 100;
      send_model_band("full", BAND_LINES, 200);
      drain(100000);
      send_model_band("short", 8, 200);
      drain(100000);
      send_model_band("single", 1, 320);
      drain(100000);
    end

    $display("bands one at a time, free flow");
    ready_percent = 100;
    foreach (cases[c]) begin
      start_time = $time;
      send_band(cases[c][0], cases[c][1], cases[c][2], c == 0, 1'(c), 1'b1, 0);
      drain(400000);
      if (c == 0) begin
        $display("  %0d x %0d band written, rotated and filtered in %0d cycles", cases[c][0], cases[c][1],
                 ($time - start_time) / 10);
      end
    end

    $display("back-to-back bands on both halves, random stalls and decoder reads");
    ready_percent = 60;
    reads_on = 1'b1;
    foreach (cases[c]) begin
      send_band(cases[c][0], cases[c][1], $urandom_range(0, 3), c % 3 == 0, 1'(c), 1'b1, 30);
    end
    drain(4000000);

    $display("back-to-back bands, long stalls");
    ready_percent = 10;
    for (int c = 0; c < 4; c++) begin
      send_band($urandom_range(1, BAND_LINES), $urandom_range(1, 700), $urandom_range(0, 3), c == 0, 1'(c), 1'b1, 0);
    end
    drain(4000000);
    reads_on = 1'b0;

    $display("reset in mid-band, then a band as it ends");
    reset_in_band();
    drain(400000);

    $display("  %0d rotated lines, %0d low-resolution lines, %0d pairs, %0d releases", rot_count, lo_count, pair_count, releases);
    if (releases != 2 * $size(cases) + 6 + (CASES != "" ? 3 : 0)) begin
      $display("ERROR: %0d band releases", releases);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS brc_transposer_tb BAND_LINES=%0d", BAND_LINES);
    end else begin
      $display("FAIL brc_transposer_tb BAND_LINES=%0d: %0d errors", BAND_LINES, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200ms;
    $display("FAIL brc_transposer_tb: timeout");
    $finish;
  end

endmodule
