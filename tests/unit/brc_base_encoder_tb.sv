// Base layer encoder bench

module brc_base_encoder_tb;

  parameter int BAND_LINES = 32;
  localparam int LOW_LINES = (BAND_LINES + 1) / 2;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WORDS = 1 << 18;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                 lo_valid;
  logic                 lo_ready;
  logic [LOW_LINES-1:0] lo_data;
  logic                 lo_first;
  logic                 lo_last;
  logic [5:0]           lo_lines;
  logic                 lo_image_first;
  logic                 lo_number_lsb;
  logic                 enc_valid;
  logic [15:0]          enc_data;
  logic                 enc_last;
  logic                 enc_ready;
  logic [5:0]           enc_width_m1;
  logic                 enc_image_first;
  logic                 enc_number_lsb;
  logic                 a_men;
  logic                 a_wen;
  logic                 a_ren;
  logic [8:0]           a_addr;
  logic [15:0]          a_din;
  logic [15:0]          a_bm;
  logic [15:0]          a_dout;
  logic                 b_men;
  logic                 b_wen;
  logic                 b_ren;
  logic [8:0]           b_addr;
  logic [15:0]          b_din;
  logic [15:0]          b_bm;
  logic [15:0]          b_dout;

  brc_base_encoder #(
    .BAND_LINES(BAND_LINES)
  ) dut (
    .*
  );

  // Two-port state macro, with a poisoned read when both ports meet on one edge
  logic [15:0] states [512];
  int          collisions;

  always_ff @(posedge clk) begin
    if (a_men && a_ren) begin
      if (b_men && b_wen && b_addr == a_addr) begin
        a_dout <= 16'hA55A ^ {7'd0, a_addr};
        collisions <= collisions + 1;
      end else begin
        a_dout <= states[a_addr];
      end
    end
    if (b_men && b_wen) begin
      states[b_addr] <= (states[b_addr] & ~b_bm) | (b_din & b_bm);
    end
  end

  // Vectors from the reference model
  logic [34:0] beats [MAX_BEATS];
  logic [25:0] words [MAX_WORDS];

  string vector_dir;
  int    stall_percent;
  int    gap_percent;
  int    seed;
  int    beat;
  int    received;
  int    errors;
  int    cycles;
  int    band_start;
  logic  beats_done;

  // Present beats with random gaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_valid <= 1'b0;
      beat <= 0;
      beats_done <= 1'b0;
    end else begin
      if (lo_valid && lo_ready) begin
        beat <= beat + 1;
      end
      if (!lo_valid || lo_ready) begin
        if (beats[beat + int'(lo_valid && lo_ready)][34]) begin
          lo_valid <= 1'b0;
          beats_done <= 1'b1;
        end else begin
          lo_valid <= $urandom_range(99) >= gap_percent;
        end
      end
    end
  end

  assign lo_first = beats[beat][33];
  assign lo_last = beats[beat][32];
  assign lo_lines = beats[beat][31:26];
  assign lo_image_first = beats[beat][25];
  assign lo_number_lsb = beats[beat][24];
  assign lo_data = beats[beat][0 +: LOW_LINES];

  // Compare output words and the band fields
  always_ff @(posedge clk) begin
    enc_ready <= $urandom_range(99) >= stall_percent;
    if (rst_n && enc_valid && enc_ready) begin
      if (words[received][25] || enc_data != words[received][15:0] || enc_last != words[received][24]
          || enc_image_first != words[received][23] || enc_number_lsb != words[received][22]
          || enc_width_m1 != words[received][21:16]) begin
        if (errors < 10) begin
          $display("FAIL word %0d: got %04h last %0d fields %0d/%0d/%0d, expected %07h", received, enc_data,
                   enc_last, enc_image_first, enc_number_lsb, enc_width_m1, words[received]);
        end
        errors <= errors + 1;
      end
      if (enc_last) begin
        $display("  band done at word %0d, %0d cycles after its first beat", received, cycles - band_start);
      end
      received <= received + 1;
    end
    if (lo_valid && lo_ready && lo_first) begin
      band_start <= cycles;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: +vectors= is required");
      $fatal(1);
    end
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    beats[0] = 35'd1 << 34;
    words[0] = 26'd1 << 25;
    $readmemh({vector_dir, "/base_beats.hex"}, beats);
    $readmemh({vector_dir, "/base_words.hex"}, words);
    for (int k = 0; k < 512; k++) states[k] = 16'hFFFF;
    received = 0;
    errors = 0;
    collisions = 0;
    enc_ready = 1'b0;
    $display("base bench: %s, %0d band lines, stall %0d%%, gap %0d%%", vector_dir, BAND_LINES, stall_percent, gap_percent);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!(beats_done && words[received][25]) && cycles < 20_000_000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (10) @(posedge clk);
    if (enc_valid || !words[received][25]) begin
      $display("FAIL: %0d words came out, output valid %0d", received, enc_valid);
      errors++;
    end
    $display("base bench: %0d beats, %0d words, %0d cycles, %0d same-edge reads", beat, received, cycles, collisions);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
