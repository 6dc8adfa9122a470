// Band buffer unit bench

`timescale 1ns / 1ps

module brc_band_buffer_tb;
  import brc_pkg::*;

  parameter int BAND_LINES = 32;
  localparam int MACROS = band_macros(BAND_LINES);
  localparam int STRIDE = band_stride(BAND_LINES);
  localparam int LW = line_bits(BAND_LINES);
  localparam int LINES = 2 * BAND_LINES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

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
  logic tr_rd_valid = 1'b0;
  logic [LW-1:0] tr_rd_line = '0;
  logic [6:0] tr_rd_word = '0;
  logic tr_rd_ready;
  logic tr_rd_data_valid;
  logic [63:0] tr_rd_data;
  logic band_valid;
  logic band_half;
  logic [5:0] band_lines;
  logic [12:0] band_width;
  logic band_first;
  logic band_number_lsb;
  logic band_release = 1'b0;
  logic [MACROS-1:0] sram_men;
  logic [MACROS-1:0] sram_wen;
  logic [MACROS-1:0] sram_ren;
  logic [MACROS-1:0][9:0] sram_addr;
  logic [MACROS-1:0][63:0] sram_din;
  logic [MACROS-1:0][63:0] sram_bm;
  logic [MACROS-1:0][63:0] sram_dout;

  int errors = 0;
  longint cycle = 0;

  always #5 clk = ~clk;

  brc_band_buffer #(.BAND_LINES(BAND_LINES)) dut (.*);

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
      if (sram_wen[k] && sram_ren[k]) begin
        $display("ERROR: macro %0d written and read in one cycle", k);
        errors++;
      end
      if (sram_men[k] != (sram_wen[k] || sram_ren[k])) begin
        $display("ERROR: macro %0d enable does not match its access", k);
        errors++;
      end
    end
  end

  function automatic int macro_of(input int word);
    return word % MACROS;
  endfunction

  function automatic int address_of(input int line, input int word);
    return line * STRIDE + word / MACROS;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Scoreboard of written words and expected responses
  logic [63:0] shadow [LINES][LINE_WORDS];
  logic [63:0] dec_expected [$];
  logic [63:0] tr_expected [$];
  logic wr_fire = 1'b0;
  logic dec_rd_fire = 1'b0;
  logic tr_rd_fire = 1'b0;
  int dec_responses = 0;
  int tr_responses = 0;
  longint dec_response_cycle = 0;
  longint tr_response_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    wr_fire <= dec_wr_valid && dec_wr_ready;
    dec_rd_fire <= dec_rd_valid && dec_rd_ready;
    tr_rd_fire <= tr_rd_valid && tr_rd_ready;

    // Record reads before the write of the same edge
    if (dec_rd_valid && dec_rd_ready) begin
      dec_expected.push_back(shadow[dec_rd_line][dec_rd_word]);
    end
    if (tr_rd_valid && tr_rd_ready) begin
      tr_expected.push_back(shadow[tr_rd_line][tr_rd_word]);
    end
    if (dec_wr_valid && dec_wr_ready) begin
      shadow[dec_wr_line][dec_wr_word] <= dec_wr_data;
    end

    // Check responses in request order
    if (dec_rd_data_valid) begin
      dec_responses++;
      dec_response_cycle = cycle;
      if (dec_expected.size() == 0) begin
        $display("ERROR: decoder response without a request");
        errors++;
      end else if (dec_rd_data !== dec_expected.pop_front()) begin
        $display("ERROR: decoder response %0d is %h", dec_responses, dec_rd_data);
        errors++;
      end
    end
    if (tr_rd_data_valid) begin
      tr_responses++;
      tr_response_cycle = cycle;
      if (tr_expected.size() == 0) begin
        $display("ERROR: transposer response without a request");
        errors++;
      end else if (tr_rd_data !== tr_expected.pop_front()) begin
        $display("ERROR: transposer response %0d is %h", tr_responses, tr_rd_data);
        errors++;
      end
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic idle_requests();
    dec_wr_valid = 1'b0;
    dec_rd_valid = 1'b0;
    tr_rd_valid = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Fill every word of every line through the decoder port
  task automatic fill_all();
    for (int line = 0; line < LINES; line++) begin
      for (int word = 0; word < LINE_WORDS; word++) begin
        @(negedge clk);
        dec_wr_valid = 1'b1;
        dec_wr_line = LW'(line);
        dec_wr_word = 7'(word);
        dec_wr_data = random_word();
      end
    end
    @(negedge clk);
    dec_wr_valid = 1'b0;
    settle(4);
  endtask

  // Compare the macro contents with the address map
  task automatic check_map();
    int bad = 0;
    for (int line = 0; line < LINES; line++) begin
      for (int word = 0; word < LINE_WORDS; word++) begin
        if (memory[macro_of(word)][address_of(line, word)] !== shadow[line][word]) begin
          bad++;
        end
      end
    end
    check(bad == 0, $sformatf("%0d words are not where the map puts them", bad));
  endtask

  // Random traffic from all three requesters
  task automatic traffic_step(input int word_span);
    @(negedge clk);
    if (!dec_wr_valid || wr_fire) begin
      dec_wr_valid = $urandom_range(0, 2) == 0;
      dec_wr_line = LW'($urandom_range(0, LINES - 1));
      dec_wr_word = 7'($urandom_range(0, word_span - 1));
      dec_wr_data = random_word();
    end
    if (!dec_rd_valid || dec_rd_fire) begin
      dec_rd_valid = $urandom_range(0, 1) == 0;
      dec_rd_line = LW'($urandom_range(0, LINES - 1));
      dec_rd_word = 7'($urandom_range(0, word_span - 1));
    end
    if (!tr_rd_valid || tr_rd_fire) begin
      tr_rd_valid = $urandom_range(0, 3) != 0;
      tr_rd_line = LW'($urandom_range(0, LINES - 1));
      tr_rd_word = 7'($urandom_range(0, word_span - 1));
    end
  endtask

  task automatic random_traffic(input int cycles, input int word_span);
    repeat (cycles) begin
      traffic_step(word_span);
    end
    @(negedge clk);
    while ((dec_wr_valid && !wr_fire) || (dec_rd_valid && !dec_rd_fire) || (tr_rd_valid && !tr_rd_fire)) begin
      if (wr_fire) dec_wr_valid = 1'b0;
      if (dec_rd_fire) dec_rd_valid = 1'b0;
      if (tr_rd_fire) tr_rd_valid = 1'b0;
      @(negedge clk);
    end
    idle_requests();
    settle(5);
  endtask

  task automatic check_quiet(input string when);
    check(!dec_wr_ready && !dec_rd_ready && !tr_rd_ready, {"a port is ready ", when});
    check(sram_men == '0 && !dec_rd_data_valid && !tr_rd_data_valid, {"a macro or response is active ", when});
    check(!band_valid && half_free == 2'b11, {"a band is held ", when});
  endtask

  // Reset in the middle of traffic with a band closed, then access at once
  task automatic reset_in_traffic();
    logic [63:0] value;
    longint release_cycle;
    close_band(1'b1, BAND_LINES, 640, 1'b0, 1'b1);
    repeat ($urandom_range(200, 400)) begin
      traffic_step(LINE_WORDS);
    end
    #2;
    rst_n = 1'b0;
    dec_expected.delete();
    tr_expected.delete();
    #1;
    check_quiet("just after reset asserts");
    repeat (3) begin
      @(negedge clk);
      #1;
      check_quiet("in reset");
    end

    // Present a write and a read of the same word as reset ends
    value = random_word();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    dec_wr_valid = 1'b1;
    dec_wr_line = LW'(LINES - 2);
    dec_wr_word = 7'(9);
    dec_wr_data = value;
    dec_rd_valid = 1'b1;
    dec_rd_line = LW'(LINES - 2);
    dec_rd_word = 7'(9);
    tr_rd_valid = 1'b0;
    #1;
    check(!dec_wr_ready && !dec_rd_ready, "a port is ready before the first edge after reset");
    @(negedge clk);
    #1;
    check(dec_wr_ready && !dec_rd_ready, "the write must go on the second edge after reset");
    @(negedge clk);
    dec_wr_valid = 1'b0;
    #1;
    check(dec_rd_ready, "the read must follow the write");
    @(negedge clk);
    dec_rd_valid = 1'b0;
    settle(5);
    check(dec_responses > 0 && dec_response_cycle == release_cycle + 5, "the read after reset got no response");
    check(shadow[LINES - 2][9] == value, "the write after reset was not recorded");
  endtask

  // Put all three requests on macro 0 in one cycle
  task automatic conflict_order();
    logic [63:0] value;
    longint dec_cycle;
    longint tr_cycle;
    value = random_word();
    @(negedge clk);
    dec_wr_valid = 1'b1;
    dec_wr_line = LW'(3);
    dec_wr_word = 7'(MACROS);
    dec_wr_data = value;
    dec_rd_valid = 1'b1;
    dec_rd_line = LW'(3);
    dec_rd_word = 7'(MACROS);
    tr_rd_valid = 1'b1;
    tr_rd_line = LW'(LINES - 1);
    tr_rd_word = 7'(0);
    #1;
    check(dec_wr_ready && !dec_rd_ready && !tr_rd_ready, "write must win macro 0 over both reads");
    @(negedge clk);
    dec_wr_valid = 1'b0;
    #1;
    check(dec_rd_ready && !tr_rd_ready, "decoder read must win macro 0 over the transposer");
    @(negedge clk);
    dec_rd_valid = 1'b0;
    dec_cycle = cycle;
    #1;
    check(tr_rd_ready, "transposer read must go once macro 0 is free");
    @(negedge clk);
    tr_rd_valid = 1'b0;
    tr_cycle = cycle;
    settle(6);
    check(dec_response_cycle == dec_cycle + 2, "decoder response must come three cycles after its request");
    check(tr_response_cycle == tr_cycle + 2, "transposer response must come three cycles after its request");
    check(shadow[3][MACROS] == value, "write was not recorded");

    // Different macros go together
    @(negedge clk);
    dec_wr_valid = 1'b1;
    dec_wr_line = LW'(5);
    dec_wr_word = 7'(0);
    dec_rd_valid = 1'b1;
    dec_rd_line = LW'(5);
    dec_rd_word = 7'(1);
    tr_rd_valid = 1'b1;
    tr_rd_line = LW'(6);
    tr_rd_word = 7'(2);
    #1;
    check(dec_wr_ready && dec_rd_ready && tr_rd_ready, "requests on three macros must all be taken");
    @(negedge clk);
    idle_requests();
    settle(5);
  endtask

  task automatic close_band(input logic half, input int lines, input int width, input logic first, input logic number);
    @(negedge clk);
    band_close = 1'b1;
    band_close_half = half;
    band_close_lines = 6'(lines);
    band_close_width = 13'(width);
    band_close_first = first;
    band_close_number_lsb = number;
    @(negedge clk);
    band_close = 1'b0;
  endtask

  task automatic release_band();
    @(negedge clk);
    band_release = 1'b1;
    @(negedge clk);
    band_release = 1'b0;
  endtask

  task automatic expect_band(input logic valid, input logic half, input int lines, input int width, input logic first, input logic number, input logic [1:0] free);
    #1;
    check(band_valid == valid, $sformatf("band_valid is %0d", band_valid));
    check(half_free == free, $sformatf("half_free is %b, not %b", half_free, free));
    if (valid) begin
      check(band_half == half && band_lines == 6'(lines) && band_width == 13'(width)
            && band_first == first && band_number_lsb == number,
            $sformatf("descriptor is half %0d, %0d lines, width %0d", band_half, band_lines, band_width));
    end
  endtask

  // Close and release both halves in every order
  task automatic half_states();
    expect_band(1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 2'b11);
    close_band(1'b0, BAND_LINES, 5120, 1'b1, 1'b0);
    expect_band(1'b1, 1'b0, BAND_LINES, 5120, 1'b1, 1'b0, 2'b10);
    close_band(1'b1, 8, 65, 1'b0, 1'b1);
    expect_band(1'b1, 1'b0, BAND_LINES, 5120, 1'b1, 1'b0, 2'b00);
    release_band();
    expect_band(1'b1, 1'b1, 8, 65, 1'b0, 1'b1, 2'b01);

    // Close one half as the other is released
    @(negedge clk);
    band_close = 1'b1;
    band_close_half = 1'b0;
    band_close_lines = 6'd1;
    band_close_width = 13'd1;
    band_close_first = 1'b1;
    band_close_number_lsb = 1'b0;
    band_release = 1'b1;
    @(negedge clk);
    band_close = 1'b0;
    band_release = 1'b0;
    expect_band(1'b1, 1'b0, 1, 1, 1'b1, 1'b0, 2'b10);
    release_band();
    expect_band(1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 2'b11);

    // Close the same half twice in a row
    close_band(1'b1, 7, 64, 1'b1, 1'b0);
    expect_band(1'b1, 1'b1, 7, 64, 1'b1, 1'b0, 2'b01);
    release_band();
    close_band(1'b1, 31, 63, 1'b0, 1'b1);
    expect_band(1'b1, 1'b1, 31, 63, 1'b0, 1'b1, 2'b01);
    release_band();
    expect_band(1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 2'b11);
  endtask

  initial begin
    $display("band buffer bench: BAND_LINES %0d, %0d macros, stride %0d", BAND_LINES, MACROS, STRIDE);

    // Check that no port is ready in reset
    dec_wr_valid = 1'b1;
    dec_rd_valid = 1'b1;
    tr_rd_valid = 1'b1;
    settle(3);
    check(!dec_wr_ready && !dec_rd_ready && !tr_rd_ready, "a port is ready in reset");
    idle_requests();
    rst_n = 1'b1;
    settle(2);

    $display("fill both halves and check the map");
    fill_all();
    check_map();

    $display("arbitration order on one macro");
    conflict_order();

    $display("random traffic on few words");
    random_traffic(4000, MACROS + 1);
    $display("random traffic on whole lines");
    random_traffic(20000, LINE_WORDS);
    check_map();
    check(dec_expected.size() == 0 && tr_expected.size() == 0, "responses are missing");
    $display("  %0d decoder and %0d transposer responses checked", dec_responses, tr_responses);

    $display("band descriptors and half states");
    half_states();

    $display("reset in mid-traffic, then an access as it ends");
    reset_in_traffic();
    $display("refill after reset");
    fill_all();
    check_map();
    random_traffic(3000, LINE_WORDS);
    check(dec_expected.size() == 0 && tr_expected.size() == 0, "responses are missing after reset");

    if (errors == 0) begin
      $display("PASS brc_band_buffer_tb BAND_LINES=%0d", BAND_LINES);
    end else begin
      $display("FAIL brc_band_buffer_tb BAND_LINES=%0d: %0d errors", BAND_LINES, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL brc_band_buffer_tb: timeout");
    $finish;
  end

endmodule
