// Arithmetic encoder core bench

module brc_arith_encoder_tb;

  localparam int MAX_SYMBOLS = 1 << 20;
  localparam int MAX_WORDS = 1 << 18;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sym_valid;
  logic        sym_flush;
  logic [7:0]  sym_state;
  logic        sym_pix;
  logic [7:0]  sym_next_state;
  logic        sym_ready;
  logic        enc_valid;
  logic [15:0] enc_data;
  logic        enc_last;
  logic        enc_ready;
  logic        idle;

  brc_arith_encoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_flush(sym_flush),
    .sym_state(sym_state),
    .sym_pix(sym_pix),
    .sym_next_state(sym_next_state),
    .sym_ready(sym_ready),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .enc_last(enc_last),
    .enc_ready(enc_ready),
    .idle(idle)
  );

  always #5 clk = ~clk;

  // Symbol trace {end, flush, pix, cx} and expected words {end, last, data}
  logic [14:0] symbols [MAX_SYMBOLS];
  logic [17:0] words [MAX_WORDS];
  logic [7:0]  states [4096];

  string symbol_file;
  string word_file;
  int    stall_percent;
  int    gap_percent;
  int    seed;

  // Two issue stages stand in for the state read of a layer encoder
  logic        stage1_valid;
  logic [14:0] stage1_symbol;
  logic        stage2_valid;
  logic [14:0] stage2_symbol;
  int          issued;
  int          received;
  int          errors;
  int          cycles;
  int          stalled;
  logic        done_issue;
  logic        band_end;

  assign sym_valid = stage2_valid;
  assign sym_flush = stage2_symbol[13];
  assign sym_pix = stage2_symbol[12];
  assign sym_state = states[stage2_symbol[11:0]];

  // Issue symbols while the encoder has room, and start a band only once the last one is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      issued <= 0;
      done_issue <= 1'b0;
      band_end <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_symbol <= stage1_symbol;
      stage1_valid <= 1'b0;
      if (band_end && idle && !stage1_valid && !stage2_valid) begin
        band_end <= 1'b0;
      end
      if (!done_issue && !band_end && sym_ready && $urandom_range(99) >= gap_percent) begin
        if (symbols[issued][14]) begin
          done_issue <= 1'b1;
        end else begin
          stage1_valid <= 1'b1;
          stage1_symbol <= symbols[issued];
          issued <= issued + 1;
          band_end <= symbols[issued][13];
        end
      end
      if (!sym_ready) begin
        stalled <= stalled + 1;
      end
    end
  end

  // Write back the state of each coded symbol
  always_ff @(posedge clk) begin
    if (stage2_valid && !stage2_symbol[13]) begin
      states[stage2_symbol[11:0]] <= sym_next_state;
    end
    if (stage2_valid && stage2_symbol[13]) begin
      for (int i = 0; i < 4096; i++) begin
        states[i] <= 8'd0;
      end
    end
  end

  // Compare output words
  always_ff @(posedge clk) begin
    enc_ready <= $urandom_range(99) >= stall_percent;
    if (rst_n && enc_valid && enc_ready) begin
      if (words[received][17] || enc_data != words[received][15:0] || enc_last != words[received][16]) begin
        if (errors < 10) begin
          $display("FAIL word %0d: got %04h last %0d, expected %04h last %0d", received, enc_data, enc_last,
                   words[received][15:0], words[received][16]);
        end
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("symbols=%s", symbol_file) || !$value$plusargs("words=%s", word_file)) begin
      $display("FAIL: +symbols= and +words= are required");
      $fatal(1);
    end
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 4096; i++) states[i] = 8'd0;
    symbols[0] = 15'h4000;
    words[0] = 18'h20000;
    $readmemh(symbol_file, symbols);
    $readmemh(word_file, words);
    received = 0;
    errors = 0;
    stalled = 0;
    enc_ready = 1'b0;
    $display("arith bench: %s, stall %0d%%, gap %0d%%", symbol_file, stall_percent, gap_percent);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!(done_issue && idle && !stage1_valid && !stage2_valid) && cycles < 50_000_000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (!words[received][17]) begin
      $display("FAIL: only %0d words came out", received);
      errors++;
    end
    if (cycles >= 50_000_000) begin
      $display("FAIL: timeout");
      errors++;
    end
    $display("arith bench: %0d symbols, %0d words, %0d cycles, %0d cycles without room", issued, received, cycles, stalled);
    if (errors != 0) begin
      $display("FAIL: %0d word errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
