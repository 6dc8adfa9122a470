`include "brc_diff_encoder_ports.svh"

// Differential layer encoder bench

module brc_diff_encoder_tb;

  parameter int BAND_LINES = 32;
  localparam int LOW_LINES = (BAND_LINES + 1) / 2;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WORDS = 1 << 18;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  `BRC_DIFF_ENCODER_SIGNALS

  brc_diff_encoder #(
    .BAND_LINES(BAND_LINES)
  ) dut (
    .*
  );

  // Two-port state macro, with a poisoned read when both ports meet on one edge
  logic [31:0] states [1024];
  int          collisions;

  always_ff @(posedge clk) begin
    if (a_men && a_ren) begin
      if (b_men && b_wen && b_addr == a_addr) begin
        a_dout <= 32'hA5C3_3C5A ^ {22'd0, a_addr};
        collisions <= collisions + 1;
      end else begin
        a_dout <= states[a_addr];
      end
    end
    if (b_men && b_wen) begin
      states[b_addr] <= (states[b_addr] & ~b_bm) | (b_din & b_bm);
    end
  end

  // Single-port prediction table
  logic [31:0] table_words [512];

  always_ff @(posedge clk) begin
    if (dp_men && dp_wen) begin
      table_words[dp_addr] <= (table_words[dp_addr] & ~dp_bm) | (dp_din & dp_bm);
    end else if (dp_men && dp_ren) begin
      dp_dout <= table_words[dp_addr];
    end
  end

  // Vectors from the reference model
  logic [131:0] beats [MAX_BEATS];
  logic [25:0]  words [MAX_WORDS];
  logic [31:0]  table_load [512];

  string vector_dir;
  int    stall_percent;
  int    gap_percent;
  int    seed;
  int    beat;
  int    received;
  int    errors;
  int    cycles;
  int    band_start;
  int    busy_writes;
  int    table_index;
  logic  beats_done;

  // Present beats with random gaps
  always_ff @(posedge clk) begin
    if (!rst_n || table_index < 512) begin
      pair_valid <= 1'b0;
      beat <= 0;
      beats_done <= 1'b0;
    end else begin
      if (pair_valid && pair_ready) begin
        beat <= beat + 1;
      end
      if (!pair_valid || pair_ready) begin
        if (beats[beat + int'(pair_valid && pair_ready)][131]) begin
          pair_valid <= 1'b0;
          beats_done <= 1'b1;
        end else begin
          pair_valid <= $urandom_range(99) >= gap_percent;
        end
      end
    end
  end

  `BRC_DIFF_ENCODER_BEAT_FIELDS

  // Load the table before the first band, then try writes while a band is open
  logic        load_valid;
  logic [8:0]  load_addr;
  logic [31:0] load_data;
  logic        probe_valid;
  logic [8:0]  probe_addr;
  logic [31:0] probe_data;

  // Offer garbage writes only while a band is open, where every one must be
  // refused. tbl_busy is also high in a cycle in which a band can open, where
  // an offered word is written and holds the opening back, so a probe waits
  // for a second busy cycle: the first busy cycle of a run has no write
  // offered, so the band opens in it and is open in the next.
  logic busy_last;

  always_ff @(posedge clk) begin
    busy_last <= rst_n && tbl_busy;
  end

  assign tbl_wr_valid = table_index < 512 ? load_valid : probe_valid && tbl_busy && busy_last;
  assign tbl_wr_addr = table_index < 512 ? load_addr : probe_addr;
  assign tbl_wr_data = table_index < 512 ? load_data : probe_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= 0;
      load_valid <= 1'b0;
      probe_valid <= 1'b0;
    end else if (table_index < 512) begin
      load_valid <= 1'b1;
      load_addr <= 9'(table_index);
      load_data <= table_load[table_index];
      if (load_valid && !tbl_busy) begin
        table_index <= table_index + 1;
        load_addr <= 9'(table_index + 1);
        load_data <= table_load[(table_index + 1) % 512];
      end
    end else begin
      probe_valid <= $urandom_range(99) < 5;
      probe_addr <= 9'($urandom);
      probe_data <= $urandom;
      if (probe_valid && tbl_busy && busy_last) begin
        busy_writes <= busy_writes + 1;
      end
    end
  end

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
    if (pair_valid && pair_ready && pair_first) begin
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
    beats[0] = 132'd1 << 131;
    words[0] = 26'd1 << 25;
    $readmemh({vector_dir, "/diff_beats.hex"}, beats);
    $readmemh({vector_dir, "/diff_words.hex"}, words);
    $readmemh({vector_dir, "/table.hex"}, table_load);
    for (int k = 0; k < 1024; k++) states[k] = 32'hFFFF_FFFF;
    received = 0;
    errors = 0;
    collisions = 0;
    busy_writes = 0;
    enc_ready = 1'b0;
    $display("diff bench: %s, %0d band lines, stall %0d%%, gap %0d%%", vector_dir, BAND_LINES, stall_percent, gap_percent);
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
    $display("diff bench: %0d beats, %0d words, %0d cycles, %0d same-edge reads, %0d refused table writes",
             beat, received, cycles, collisions, busy_writes);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
