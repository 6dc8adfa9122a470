`include "brc_diff_encoder_ports.svh"

// TABLE_DATA writes against the opening of a band: register file and
// differential encoder together
//
// Interface, Registers: a TABLE_DATA write stores the word at TABLE_ADDR and
// increments TABLE_ADDR. Interface, Shared resources: a write while the
// encoder has a band open is refused (table unchanged, TABLE_ADDR still,
// STATUS.write_refused set), and at other times it may be refused or taken.
// So after every write exactly one of these holds:
//   taken:   TABLE_ADDR = a + 1, write_refused 0, the table word at a is v;
//   refused: TABLE_ADDR = a, write_refused 1, the table word at a unchanged.
//
// Each trial resets both units, offers the first band of the reference
// model's vectors at a fixed cycle and sends one TABLE_DATA write, one clk
// cycle later in each trial, across the cycle in which the band opens. The
// sweep must hold both outcomes, so it crosses the opening. A refused
// trial's band must match the words coded with the unchanged table.

module brc_table_write_tb;

  parameter int BAND_LINES = 24;
  localparam int LOW_LINES = (BAND_LINES + 1) / 2;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WORDS = 1 << 18;
  // The encoder clears its state macro for 1,024 cycles after the reset
  localparam int PAIR_START = 1200;
  localparam int SWEEP_FIRST = -12;
  localparam int SWEEP_LAST = 12;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_TABLE_ADDR = 7'h05;
  localparam logic [6:0] ADDR_TABLE_DATA = 7'h06;
  localparam int STATUS_REFUSED = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Differential encoder ports
  `BRC_DIFF_ENCODER_SIGNALS

  // Register file request side, driven here as the ring port would
  logic        request_toggle = 1'b0;
  logic        request_write = 1'b0;
  logic [6:0]  request_address = '0;
  logic [31:0] request_data = '0;
  logic        response_toggle;
  logic [31:0] response_data;

  brc_diff_encoder #(
    .BAND_LINES(BAND_LINES)
  ) u_encoder (
    .*
  );

  brc_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .overrun_toggle  (1'b0),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .status_irq      (),
    .status_bist_done(),
    .status_bist_fail(),
    .core_soft_reset (),
    .input_soft_reset(),
    .core_in_reset   (1'b0),
    .bist_start      (),
    .bist_running    (1'b0),
    .bist_done       (1'b0),
    .bist_fail       (1'b0),
    .bist_fail_macros('0),
    .image_done      (1'b0),
    .stream_error    (1'b0),
    .band_close      (1'b0),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_busy        (tbl_busy)
  );

  // Vectors from the reference model
  logic [131:0] beats [MAX_BEATS];
  logic [25:0]  words [MAX_WORDS];
  logic [31:0]  table_load [512];

  // Two-port state macro and single-port table, loaded again in each reset
  logic [31:0] states [1024];
  logic [31:0] table_words [512];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 1024; k++) states[k] <= 32'hFFFF_FFFF;
    end else begin
      if (a_men && a_ren) begin
        a_dout <= (b_men && b_wen && b_addr == a_addr) ? 32'hA5C3_3C5A : states[a_addr];
      end
      if (b_men && b_wen) begin
        states[b_addr] <= (states[b_addr] & ~b_bm) | (b_din & b_bm);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 512; k++) table_words[k] <= table_load[k];
    end else if (dp_men && dp_wen) begin
      table_words[dp_addr] <= (table_words[dp_addr] & ~dp_bm) | (dp_din & dp_bm);
    end else if (dp_men && dp_ren) begin
      dp_dout <= table_words[dp_addr];
    end
  end

  // Offer the first band at PAIR_START, with no gaps
  int   cycle;
  int   beat;
  logic fed;
  int   opened_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      beat <= 0;
      fed <= 1'b0;
      pair_valid <= 1'b0;
      opened_at <= -1;
    end else begin
      cycle <= cycle + 1;
      if (pair_valid && pair_ready) begin
        beat <= beat + 1;
        pair_valid <= !pair_last;
        if (pair_first) begin
          opened_at <= cycle;
        end
      end else if (!fed && cycle == PAIR_START) begin
        pair_valid <= 1'b1;
        fed <= 1'b1;
      end
    end
  end

  `BRC_DIFF_ENCODER_BEAT_FIELDS

  // Collect the band's words; they match the reference unless the table changed
  assign enc_ready = 1'b1;
  int received;
  int word_errors;
  logic band_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 0;
      word_errors <= 0;
      band_done <= 1'b0;
    end else if (enc_valid && enc_ready) begin
      if (enc_data != words[received][15:0] || enc_last != words[received][24]) begin
        word_errors <= word_errors + 1;
      end
      received <= received + 1;
      if (enc_last) begin
        band_done <= 1'b1;
      end
    end
  end

  // One register access, sent after a falling edge and read when the response toggles
  task automatic register_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    logic seen;
    int   waited;
    seen = response_toggle;
    @(negedge clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_toggle = ~request_toggle;
    waited = 0;
    while (response_toggle == seen) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        $display("FAIL: no response to the access at 0x%02h", address);
        $fatal(1);
      end
    end
    value = response_data;
  endtask

  string vector_dir;
  int    errors;
  int    taken;
  int    refused;

  initial begin
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [8:0]  table_address;
    logic [8:0]  addr_after;
    logic        flag_after;
    int          waited;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: +vectors= is required");
      $fatal(1);
    end
    beats[0] = 132'd1 << 131;
    words[0] = 26'd1 << 25;
    $readmemh({vector_dir, "/diff_beats.hex"}, beats);
    $readmemh({vector_dir, "/diff_words.hex"}, words);
    $readmemh({vector_dir, "/table.hex"}, table_load);
    if (beats[0][131] || !beats[0][130]) begin
      $display("FAIL: the vectors hold no first band");
      $fatal(1);
    end
    errors = 0;
    taken = 0;
    refused = 0;
    $display("table write bench: %s, %0d band lines, writes from %0d to %0d cycles around the first pair",
             vector_dir, BAND_LINES, SWEEP_FIRST, SWEEP_LAST);

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      rst_n = 1'b0;
      request_toggle = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      table_address = 9'(37 * (offset - SWEEP_FIRST) + 5);
      old_word = table_load[table_address];
      new_word = ~old_word;

      // TABLE_ADDR first, then TABLE_DATA sent so that the register file takes
      // it about offset cycles from the cycle in which the first pair is offered
      register_access(1'b1, ADDR_TABLE_ADDR, 32'(table_address), value);
      while (cycle < PAIR_START + offset - 3) @(posedge clk);
      register_access(1'b1, ADDR_TABLE_DATA, new_word, value);
      register_access(1'b0, ADDR_TABLE_ADDR, 32'd0, value);
      addr_after = value[8:0];
      register_access(1'b0, ADDR_STATUS, 32'd0, value);
      flag_after = value[STATUS_REFUSED];

      waited = 0;
      while (!band_done && waited < 2_000_000) begin
        @(posedge clk);
        waited++;
      end
      if (!band_done) begin
        $display("FAIL offset %0d: the band did not end", offset);
        errors++;
      end

      if (addr_after == table_address + 9'd1 && !flag_after && table_words[table_address] == new_word) begin
        taken++;
        $display("  offset %3d: taken, band opened at cycle %0d", offset, opened_at);
      end else if (addr_after == table_address && flag_after && table_words[table_address] == old_word) begin
        refused++;
        if (word_errors != 0) begin
          $display("FAIL offset %0d: write refused, but %0d band words differ from the unchanged table's", offset,
                   word_errors);
          errors++;
        end else begin
          $display("  offset %3d: refused, band opened at cycle %0d, %0d words as coded with the unchanged table",
                   offset, opened_at, received);
        end
      end else begin
        $display("FAIL offset %0d: TABLE_ADDR %0d after %0d, write_refused %0d, table word %08h (old %08h, new %08h), band opened at cycle %0d",
                 offset, addr_after, table_address, flag_after, table_words[table_address], old_word, new_word,
                 opened_at);
        errors++;
      end
    end

    if (taken == 0 || refused == 0) begin
      $display("FAIL: the sweep holds %0d taken and %0d refused writes, so it does not cross the opening", taken,
               refused);
      errors++;
    end
    $display("table write bench: %0d taken, %0d refused, %0d errors", taken, refused, errors);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
