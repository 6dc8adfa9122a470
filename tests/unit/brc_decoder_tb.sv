// Decoder unit testbench

`timescale 1ps / 1ps

module brc_decoder_tb #(
  parameter int BAND_LINES = 32
);

  localparam int LW = $clog2(2 * BAND_LINES);
  localparam int LINE_WORDS = 80;
  localparam int MAX_EXPECT = 1 << 20;
  localparam int MAX_STREAM = 1 << 20;
  localparam int MAX_BANDS = 1024;
  localparam int SETTLE_CYCLES = 600;
  localparam int IDLE_STATE = 0;
  localparam int COPY_STATE = 6;

  // Clocks and resets
  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic in_rst_n = 1'b0;
  logic src_block = 1'b1;
  int   in_half_period = 9430;

  always #4715 clk = !clk;

  initial begin
    #1234;
    forever #(in_half_period) in_clk = !in_clk;
  end

  // Ports
  logic          in_valid = 1'b0;
  logic [15:0]   in_data = '0;
  logic          in_ready;
  logic          word_valid;
  logic [15:0]   word_data;
  logic          word_ready;
  logic          dec_wr_valid;
  logic [LW-1:0] dec_wr_line;
  logic [6:0]    dec_wr_word;
  logic [63:0]   dec_wr_data;
  logic          dec_wr_ready;
  logic          dec_rd_valid;
  logic [LW-1:0] dec_rd_line;
  logic [6:0]    dec_rd_word;
  logic          dec_rd_ready;
  logic          dec_rd_data_valid;
  logic [63:0]   dec_rd_data;
  logic          band_close;
  logic          band_close_half;
  logic [5:0]    band_close_lines;
  logic [12:0]   band_close_width;
  logic          band_close_first;
  logic          band_close_number_lsb;
  logic [1:0]    half_free;
  logic          image_done;
  logic          stream_error;
  logic          a_men;
  logic          a_wen;
  logic          a_ren;
  logic [8:0]    a_addr;
  logic [15:0]   a_din;
  logic [15:0]   a_bm;
  logic [15:0]   a_dout;
  logic          b_men;
  logic          b_wen;
  logic          b_ren;
  logic [8:0]    b_addr;
  logic [15:0]   b_din;
  logic [15:0]   b_bm;
  logic [15:0]   b_dout;

  brc_rx_port rx (
    .in_clk(in_clk),
    .in_rst_n(in_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .clk(clk),
    .rst_n(port_rst_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready)
  );

  brc_decoder #(.BAND_LINES(BAND_LINES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .src_block(src_block),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_line(dec_wr_line),
    .dec_wr_word(dec_wr_word),
    .dec_wr_data(dec_wr_data),
    .dec_wr_ready(dec_wr_ready),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_line(dec_rd_line),
    .dec_rd_word(dec_rd_word),
    .dec_rd_ready(dec_rd_ready),
    .dec_rd_data_valid(dec_rd_data_valid),
    .dec_rd_data(dec_rd_data),
    .band_close(band_close),
    .band_close_half(band_close_half),
    .band_close_lines(band_close_lines),
    .band_close_width(band_close_width),
    .band_close_first(band_close_first),
    .band_close_number_lsb(band_close_number_lsb),
    .half_free(half_free),
    .image_done(image_done),
    .stream_error(stream_error),
    .a_men(a_men),
    .a_wen(a_wen),
    .a_ren(a_ren),
    .a_addr(a_addr),
    .a_din(a_din),
    .a_bm(a_bm),
    .a_dout(a_dout),
    .b_men(b_men),
    .b_wen(b_wen),
    .b_ren(b_ren),
    .b_addr(b_addr),
    .b_din(b_din),
    .b_bm(b_bm),
    .b_dout(b_dout)
  );

  // Run settings
  int seed = 1;
  int ready_percent = 100;
  int valid_percent = 100;
  int cycle_limit = 4000000;
  int read_latency = 2;
  int read_spread = 2;
  string stream_file;
  string expect_file;

  logic [16:0] stream [MAX_STREAM];
  logic [63:0] expect_words [MAX_EXPECT];
  int          band_count;
  int          images_expected;
  int          errors_expected;
  int          measure_first;
  int          measure_last;
  int          band_base [MAX_BANDS];

  int cycle = 0;
  int failures = 0;
  int bands_seen = 0;
  int images_seen = 0;
  int images_dropped = 0;
  int errors_seen = 0;
  int first_decision = -1;
  int last_decision = 0;
  int decisions = 0;
  int quiet = 0;
  int copy_cycles = 0;
  int copy_lines = 0;
  int copy_words = 0;
  bit stream_sent = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count the cycles without any decoder traffic
  always @(posedge clk) begin
    if (word_valid && word_ready || a_men || b_men || dec_wr_valid || dec_rd_valid || dec_rd_data_valid) begin
      quiet <= 0;
    end else begin
      quiet <= quiet + 1;
    end
  end

  // Two-port state SRAM, with a garbage read on a same-edge write
  logic [15:0] state_ram [512];

  always @(posedge clk) begin
    if (a_men && a_ren) begin
      if (b_men && b_wen && b_addr == a_addr) begin
        a_dout <= 16'($urandom);
      end else begin
        a_dout <= state_ram[a_addr];
      end
    end
    if (b_men && b_ren) begin
      b_dout <= state_ram[b_addr];
    end
    if (a_men && a_wen) begin
      state_ram[a_addr] <= (state_ram[a_addr] & ~a_bm) | (a_din & a_bm);
    end
    if (b_men && b_wen) begin
      state_ram[b_addr] <= (state_ram[b_addr] & ~b_bm) | (b_din & b_bm);
    end
    if (a_men && a_wen && b_men && b_wen && a_addr == b_addr) begin
      $error("state RAM: both ports write word %0d", a_addr);
      failures++;
    end
  end

  // Band buffer with in-order reads, at least as late as the real one
  logic [63:0] band_mem [2 * BAND_LINES * LINE_WORDS];
  logic [63:0] read_data [16];
  int          read_due [16];
  int          read_head = 0;
  int          read_tail = 0;
  int          last_due = 0;
  int          release_at [2];

  always @(posedge clk) begin
    dec_wr_ready <= ($urandom % 100) < ready_percent;
    dec_rd_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    int due;
    if (!rst_n) begin
      read_head = 0;
      read_tail = 0;
      dec_rd_data_valid <= 1'b0;
      half_free <= 2'b11;
      release_at[0] = -1;
      release_at[1] = -1;
    end else begin
      if (dec_wr_valid && dec_wr_ready) begin
        band_mem[int'(dec_wr_line) * LINE_WORDS + int'(dec_wr_word)] <= dec_wr_data;
      end
      if (dec_rd_valid && dec_rd_ready) begin
        due = cycle + read_latency + (read_spread > 0 ? int'($urandom % read_spread) : 0);
        if (due <= last_due) begin
          due = last_due + 1;
        end
        last_due = due;
        read_data[read_tail % 16] = band_mem[int'(dec_rd_line) * LINE_WORDS + int'(dec_rd_word)];
        read_due[read_tail % 16] = due;
        read_tail++;
        if (dec_wr_valid && dec_wr_ready && dec_wr_line == dec_rd_line && dec_wr_word == dec_rd_word) begin
          $error("band buffer: read and write of line %0d word %0d in one cycle", dec_rd_line, dec_rd_word);
          failures++;
        end
      end
      dec_rd_data_valid <= 1'b0;
      if (read_head != read_tail && read_due[read_head % 16] <= cycle) begin
        dec_rd_data_valid <= 1'b1;
        dec_rd_data <= read_data[read_head % 16];
        read_head++;
      end
      for (int h = 0; h < 2; h++) begin
        if (release_at[h] >= 0 && cycle >= release_at[h]) begin
          half_free[h] <= 1'b1;
          release_at[h] = -1;
        end
      end
      if (band_close) begin
        half_free[band_close_half] <= 1'b0;
        release_at[band_close_half] = cycle + 2 + int'($urandom % 400);
      end
    end
  end

  // Check each closed band against the next band of the model
  task automatic check_band();
    logic [63:0] descriptor;
    int width;
    int words;
    int lines;
    int base;
    logic [63:0] got;
    logic [63:0] want;
    int image;
    image = images_seen + images_dropped;
    if (bands_seen >= band_count) begin
      $error("band closed in image %0d with %0d lines, beyond the %0d expected bands", image,
             band_close_lines, band_count);
      failures++;
      return;
    end
    base = band_base[bands_seen];
    descriptor = expect_words[base - 1];

    // Match the band to its image
    if (int'(descriptor[63:48]) != image) begin
      $error("band %0d closed in image %0d with %0d lines, the model's next band is in image %0d",
             bands_seen, image, band_close_lines, descriptor[63:48]);
      failures++;
    end
    width = int'(descriptor[12:0]);
    lines = int'(descriptor[29:24]);
    words = (width + 63) / 64;
    if (int'(band_close_lines) != lines || int'(band_close_width) != width
        || band_close_half != descriptor[30] || band_close_first != descriptor[31]
        || band_close_number_lsb != descriptor[32]) begin
      $error("band %0d (image %0d number %0d): got lines %0d width %0d half %0d first %0d lsb %0d, want %0d %0d %0d %0d %0d",
             bands_seen, descriptor[63:48], descriptor[47:32], band_close_lines, band_close_width,
             band_close_half, band_close_first, band_close_number_lsb, lines, width, descriptor[30],
             descriptor[31], descriptor[32]);
      failures++;
    end
    for (int l = 0; l < lines; l++) begin
      for (int w = 0; w < words; w++) begin
        got = band_mem[(int'(band_close_half) * BAND_LINES + l) * LINE_WORDS + w];
        want = expect_words[base + l * words + w];
        if (got !== want) begin
          if (failures < 20) begin
            $error("band %0d line %0d word %0d: got %016h want %016h", bands_seen, l, w, got, want);
          end
          failures++;
        end
      end
    end
    $display("[%0d] band %0d of image %0d closed in half %0d with %0d lines, checked", cycle,
             bands_seen, descriptor[63:48], band_close_half, band_close_lines);
    bands_seen++;
  endtask

  always @(posedge clk) begin
    if (rst_n && band_close) begin
      check_band();
    end
    if (rst_n && stream_error) begin
      errors_seen++;
      $display("[%0d] stream error reported", cycle);
    end
    if (rst_n && dut.pixel_decision && measure_last != 0) begin
      if (int'(dut.line_y) == measure_first && first_decision < 0) begin
        first_decision = cycle;
      end
      if (int'(dut.line_y) == measure_last) begin
        last_decision = cycle;
      end
      if (int'(dut.line_y) >= measure_first && int'(dut.line_y) <= measure_last) begin
        decisions++;
      end
    end
    if (rst_n && int'(dut.state) == COPY_STATE) begin
      copy_cycles++;
    end
    if (rst_n && dut.read_done) begin
      copy_lines++;
      copy_words += int'(dut.last_word) + 1;
    end
    if (rst_n && image_done) begin
      images_seen++;
      $display("[%0d] image done, %0d so far", cycle, images_seen);
    end
  end

  // Reset sequences, blocking one cycle ahead as the reset controller does.
  // Inputs change on falling edges to keep clear of the sampling edge.
  task automatic port_reset();
    $display("[%0d] input-port reset", cycle);
    @(negedge clk);
    src_block = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b0;
    in_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    port_rst_n = 1'b1;
    repeat (2) @(negedge in_clk);
    in_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    src_block = 1'b0;
  endtask

  task automatic core_reset();
    $display("[%0d] core reset", cycle);

    // Count an open image, which the core reset drops without ending it
    if (int'(dut.state) != IDLE_STATE) begin
      images_dropped++;
    end
    @(negedge clk);
    src_block = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    in_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (2) @(negedge in_clk);
    in_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    src_block = 1'b0;
  endtask

  // No word may be taken while either side of the input port is in reset
  always @(posedge in_clk) begin
    if ((!in_rst_n || !port_rst_n) && in_ready) begin
      $error("in_ready high during an input-port reset");
      failures++;
    end
  end

  // Send the stream, changing the inputs on falling edges only
  int accepted = 0;
  int commands = 0;

  always @(posedge in_clk) begin
    if (in_valid && in_ready) begin
      accepted <= accepted + 1;
    end
  end

  task automatic send_stream();
    int position;
    int count;
    logic [16:0] entry;
    count = int'(stream[0]);
    forever begin
      @(negedge in_clk);
      position = 1 + accepted + commands;
      if (position > count) begin
        in_valid = 1'b0;
        break;
      end
      entry = stream[position];
      if (entry[16]) begin
        in_valid = 1'b0;
        case (entry[15:12])
          4'd1: port_reset();
          4'd4: core_reset();
          4'd6: begin
            wait (quiet >= SETTLE_CYCLES);
            $display("[%0d] decoder settled", cycle);
          end
          default: begin
            $error("unknown stream command %h", entry);
            failures++;
          end
        endcase
        commands++;
      end else begin
        in_valid = ($urandom % 100) < valid_percent;
        in_data = entry[15:0];
      end
    end
    stream_sent = 1'b1;
    $display("[%0d] stream sent", cycle);
  endtask

  initial begin
    int offset;
    int words;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("limit=%d", cycle_limit));
    void'($value$plusargs("in_half=%d", in_half_period));
    void'($value$plusargs("latency=%d", read_latency));
    void'($value$plusargs("spread=%d", read_spread));
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "give +stream=FILE and +expect=FILE");
    end
    void'($urandom(seed));
    for (int i = 0; i < 512; i++) begin
      state_ram[i] = 16'($urandom);
    end
    for (int i = 0; i < 2 * BAND_LINES * LINE_WORDS; i++) begin
      band_mem[i] = {$urandom, $urandom};
    end

    // Load the stream and index the expected bands
    $readmemh(stream_file, stream);
    $readmemh(expect_file, expect_words);
    band_count = int'(expect_words[0]);
    if (band_count > MAX_BANDS) begin
      $fatal(1, "%0d expected bands, the bench holds %0d", band_count, MAX_BANDS);
    end
    images_expected = int'(expect_words[1]);
    errors_expected = int'(expect_words[2]);
    measure_first = int'(expect_words[3][31:16]);
    measure_last = int'(expect_words[3][15:0]);
    offset = 4;
    for (int i = 0; i < band_count; i++) begin
      words = (int'(expect_words[offset][12:0]) + 63) / 64;
      band_base[i] = offset + 1;
      offset += 1 + words * int'(expect_words[offset][29:24]);
    end
    $display("stream %s: %0d entries, %0d bands, %0d images, seed %0d, ready %0d%%, valid %0d%%",
             stream_file, stream[0], band_count, images_expected, seed, ready_percent, valid_percent);

    // Leave reset
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (2) @(negedge in_clk);
    in_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    src_block = 1'b0;

    send_stream();
  end

  // Finish once the stream is in and the decoder has settled
  initial begin
    wait (stream_sent);
    wait (quiet >= SETTLE_CYCLES || cycle >= cycle_limit);
    if (bands_seen != band_count) begin
      $error("%0d of %0d bands closed", bands_seen, band_count);
      failures++;
    end
    if (images_seen != images_expected) begin
      $error("%0d images ended, %0d expected", images_seen, images_expected);
      failures++;
    end
    if (errors_seen != errors_expected) begin
      $error("%0d stream errors, %0d expected", errors_seen, errors_expected);
      failures++;
    end
    if (measure_last != 0) begin
      $display("lines %0d to %0d: %0d pixel decisions in %0d cycles", measure_first, measure_last,
               decisions, last_decision - first_decision + 1);
      $display("FIGURE dense_pixels_per_kcycle %0.1f",
               real'(decisions) * 1000.0 / real'(last_decision - first_decision + 1));
    end
    if (copy_lines != 0) begin
      $display("copies: %0d lines, %0d words in %0d cycles", copy_lines, copy_words, copy_cycles);
    end
    if (failures == 0) begin
      $display("PASS %s after %0d cycles", stream_file, cycle);
    end else begin
      $display("FAIL %s with %0d failures", stream_file, failures);
    end
    $finish;
  end

  initial begin
    wait (cycle >= cycle_limit);
    $display("FAIL %s: cycle limit %0d reached after %0d bands", stream_file, cycle_limit, bands_seen);
    $finish;
  end

endmodule
