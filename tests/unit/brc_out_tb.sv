// Output stage bench

module brc_out_tb;

  localparam realtime CLK_HALF = 4.715ns;
  localparam realtime CLK_PERIOD = 9.43ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic soft_reset = 1'b0;
  logic soft_block = 1'b0;
  logic core_rst_n;
  logic core_block;

  logic        enc_valid [2];
  logic [15:0] enc_data [2];
  logic        enc_last [2];
  logic [5:0]  enc_width_m1 [2];
  logic        enc_image_first [2];
  logic        enc_number_lsb [2];
  logic        base_ready;
  logic        diff_ready;

  logic        word_valid;
  logic [15:0] word_data;
  logic        word_ready;

  logic        out_clk;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_ready = 1'b0;

  int errors = 0;
  int ready_percent = 70;
  int gap_percent = 20;
  logic stop_drivers = 1'b0;

  // Clock and resets
  always #(CLK_HALF) clk = ~clk;

  // Block one cycle around the soft reset, as the reset controller does
  assign core_rst_n = rst_n && !soft_reset;
  assign core_block = !rst_n || soft_block;

  initial begin
    for (int k = 0; k < 2; k++) begin
      enc_valid[k] = 1'b0;
      enc_data[k] = '0;
      enc_last[k] = 1'b0;
      enc_width_m1[k] = '0;
      enc_image_first[k] = 1'b0;
      enc_number_lsb[k] = 1'b0;
    end
  end

  brc_out_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .base_valid      (enc_valid[0]),
    .base_data       (enc_data[0]),
    .base_last       (enc_last[0]),
    .base_ready      (base_ready),
    .base_width_m1   (enc_width_m1[0]),
    .base_image_first(enc_image_first[0]),
    .base_number_lsb (enc_number_lsb[0]),
    .diff_valid      (enc_valid[1]),
    .diff_data       (enc_data[1]),
    .diff_last       (enc_last[1]),
    .diff_ready      (diff_ready),
    .diff_width_m1   (enc_width_m1[1]),
    .diff_image_first(enc_image_first[1]),
    .diff_number_lsb (enc_number_lsb[1]),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready)
  );

  brc_tx_port u_tx_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .core_rst_n(core_rst_n),
    .core_block(core_block),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_ready(word_ready),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // Drive one band of one layer, with random idle cycles
  task automatic drive_band(input int layer, input logic [5:0] width_m1, input logic image_first,
                            input logic number_lsb, input int words, input logic [15:0] first_word);
    int k;
    logic ready;
    k = 0;
    @(negedge clk);
    enc_width_m1[layer] = width_m1;
    enc_image_first[layer] = image_first;
    enc_number_lsb[layer] = number_lsb;
    while (k < words && !stop_drivers) begin
      if (!enc_valid[layer] && $urandom_range(0, 99) < gap_percent) begin
        enc_valid[layer] = 1'b0;
      end else begin
        enc_valid[layer] = 1'b1;
        enc_data[layer] = first_word + 16'(k);
        enc_last[layer] = (k == words - 1);
      end
      ready = (layer == 0) ? base_ready : diff_ready;
      if (enc_valid[layer] && ready) begin
        k++;
      end
      @(negedge clk);
      if (enc_valid[layer] && ready) begin
        enc_valid[layer] = 1'b0;
      end
    end
    enc_valid[layer] = 1'b0;
    enc_last[layer] = 1'b0;
  endtask

  // Receiver
  // Words are taken in the clk cycle before out_clk rises, and out_ready
  // changes only while out_clk is high, as an engine controller would do.
  typedef enum {RECEIVE_DRAIN, RECEIVE_MARK, RECEIVE_HEADER, RECEIVE_PAYLOAD} receive_state_t;

  receive_state_t receive_state = RECEIVE_MARK;
  logic [15:0] received [2][$];
  logic [15:0] header_order [$];
  int packet_layer;
  int payload_left;
  int words_received = 0;

  always @(negedge clk) begin
    if (!out_clk) begin
      if (receive_state == RECEIVE_DRAIN && !out_valid) begin
        receive_state = RECEIVE_MARK;
      end
      if (out_valid && out_ready) begin
        words_received++;
        case (receive_state)
          RECEIVE_DRAIN: begin
          end
          RECEIVE_MARK: begin
            if (out_data != 16'hFFFF) begin
              $display("ERROR: first word after reset is %04h", out_data);
              errors++;
            end
            receive_state = RECEIVE_HEADER;
          end
          RECEIVE_HEADER: begin
            packet_layer = int'(out_data[15]);
            payload_left = int'(out_data[6:0]);
            if (payload_left < 1 || payload_left > 16 || out_data[12:7] > 6'd47) begin
              $display("ERROR: bad packet header %04h", out_data);
              errors++;
            end
            received[packet_layer].push_back(out_data);
            header_order.push_back(out_data);
            receive_state = RECEIVE_PAYLOAD;
          end
          RECEIVE_PAYLOAD: begin
            received[packet_layer].push_back(out_data);
            payload_left--;
            if (payload_left == 0) begin
              receive_state = RECEIVE_HEADER;
            end
          end
          default: begin
          end
        endcase
      end
    end else begin
      out_ready = ($urandom_range(0, 99) < ready_percent);
    end
  end

  // Port outputs change only on the clk edge that raises out_clk
  logic        last_out_clk = 1'b0;
  logic        last_valid = 1'b0;
  logic [15:0] last_data = '0;
  logic        last_rst_n = 1'b0;

  always @(negedge clk) begin
    if (rst_n && last_rst_n && {out_valid, out_data} != {last_valid, last_data}) begin
      if (!(out_clk && !last_out_clk)) begin
        $display("ERROR: out_valid or out_data changed away from a rising out_clk");
        errors++;
      end
    end
    last_out_clk = out_clk;
    last_valid = out_valid;
    last_data = out_data;
    last_rst_n = rst_n;
  end

  // Measure every out_clk pulse
  realtime rise_time = 0;
  realtime fall_time = 0;
  int out_clk_rises = 0;

  always @(posedge out_clk) begin
    out_clk_rises++;
    rise_time = $realtime;
    if (fall_time > 0 && rise_time - fall_time < CLK_PERIOD - 0.01ns) begin
      $display("ERROR: out_clk low for %0.3f ns", (rise_time - fall_time) / 1ns);
      errors++;
    end
  end

  always @(negedge out_clk) begin
    fall_time = $realtime;
    if (fall_time - rise_time < CLK_PERIOD - 0.01ns) begin
      $display("ERROR: out_clk high for %0.3f ns", (fall_time - rise_time) / 1ns);
      errors++;
    end
  end

  // Compare one layer with its hand-computed words
  task automatic check_layer(input int layer, input logic [15:0] expected [$], input string what);
    if (received[layer].size() != expected.size()) begin
      $display("ERROR: %s: %0d words received, %0d expected", what, received[layer].size(), expected.size());
      errors++;
    end
    for (int i = 0; i < expected.size() && i < received[layer].size(); i++) begin
      if (received[layer][i] != expected[i]) begin
        $display("ERROR: %s: word %0d is %04h, expected %04h", what, i, received[layer][i], expected[i]);
        errors++;
      end
    end
    $display("brc_out_tb: %s: %0d words checked", what, expected.size());
  endtask

  // Build a run of payload words
  function automatic void add_words(ref logic [15:0] list [$], input logic [15:0] first_word, input int count);
    for (int k = 0; k < count; k++) begin
      list.push_back(first_word + 16'(k));
    end
  endfunction

  task automatic clear_received();
    received[0].delete();
    received[1].delete();
    header_order.delete();
  endtask

  task automatic wait_drained(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  logic [15:0] expected_base [$];
  logic [15:0] expected_diff [$];
  int rises_before;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Close one packet of each layer in the same cycle and expect base first
    $display("brc_out_tb: packets of both layers, base first after reset");
    ready_percent = 0;
    gap_percent = 0;
    fork
      begin
        drive_band(0, 6'd15, 1'b1, 1'b0, 5, 16'hB000);
        drive_band(0, 6'd15, 1'b0, 1'b1, 17, 16'hB100);
      end
      begin
        drive_band(1, 6'd31, 1'b1, 1'b0, 5, 16'hD000);
        drive_band(1, 6'd31, 1'b0, 1'b1, 20, 16'hD100);
        drive_band(1, 6'd0, 1'b0, 1'b0, 1, 16'hD200);
        drive_band(1, 6'd31, 1'b0, 1'b1, 16, 16'hD300);
      end
      begin
        repeat (60) @(negedge clk);
        ready_percent = 70;
      end
    join
    wait_drained(200);

    // Header fields: layer, first band, band parity, width - 1, word count
    expected_base = {16'h4785};
    add_words(expected_base, 16'hB000, 5);
    expected_base.push_back(16'h2790);
    add_words(expected_base, 16'hB100, 16);
    expected_base.push_back(16'h2781);
    add_words(expected_base, 16'hB110, 1);
    expected_diff = {16'hCF85};
    add_words(expected_diff, 16'hD000, 5);
    expected_diff.push_back(16'hAF90);
    add_words(expected_diff, 16'hD100, 16);
    expected_diff.push_back(16'hAF84);
    add_words(expected_diff, 16'hD110, 4);
    expected_diff.push_back(16'h8001);
    add_words(expected_diff, 16'hD200, 1);
    expected_diff.push_back(16'hAF90);
    add_words(expected_diff, 16'hD300, 16);
    check_layer(0, expected_base, "base layer");
    check_layer(1, expected_diff, "differential layer");
    if (header_order.size() < 2 || header_order[0] != 16'h4785 || header_order[1] != 16'hCF85) begin
      $display("ERROR: packets did not start base, then differential");
      errors++;
    end
    gap_percent = 20;

    // Stall the receiver hard
    $display("brc_out_tb: long stalls of out_ready");
    clear_received();
    ready_percent = 15;
    gap_percent = 0;
    fork
      drive_band(0, 6'd23, 1'b0, 1'b0, 40, 16'h3000);
      drive_band(1, 6'd47, 1'b0, 1'b0, 40, 16'h5000);
    join
    wait_drained(2000);
    expected_base = {16'h0B90};
    add_words(expected_base, 16'h3000, 16);
    expected_base.push_back(16'h0B90);
    add_words(expected_base, 16'h3010, 16);
    expected_base.push_back(16'h0B88);
    add_words(expected_base, 16'h3020, 8);
    expected_diff = {16'h9790};
    add_words(expected_diff, 16'h5000, 16);
    expected_diff.push_back(16'h9790);
    add_words(expected_diff, 16'h5010, 16);
    expected_diff.push_back(16'h9788);
    add_words(expected_diff, 16'h5020, 8);
    check_layer(0, expected_base, "base layer with stalls");
    check_layer(1, expected_diff, "differential layer with stalls");

    // Soft core reset in mid-traffic
    $display("brc_out_tb: soft core reset in mid-traffic");
    ready_percent = 60;
    gap_percent = 10;
    fork
      drive_band(0, 6'd15, 1'b0, 1'b0, 30, 16'h6000);
      drive_band(1, 6'd31, 1'b0, 1'b0, 30, 16'h7000);
      begin
        repeat (25) @(negedge clk);
        stop_drivers = 1'b1;
      end
    join
    stop_drivers = 1'b0;
    soft_block = 1'b1;
    @(negedge clk);
    soft_reset = 1'b1;
    receive_state = RECEIVE_DRAIN;
    for (int k = 0; k < 2; k++) begin
      enc_valid[k] = 1'b0;
      enc_last[k] = 1'b0;
    end
    rises_before = out_clk_rises;
    repeat (8) @(negedge clk);
    if (out_valid) begin
      $display("ERROR: out_valid high during the soft core reset");
      errors++;
    end
    if (out_clk_rises - rises_before < 3) begin
      $display("ERROR: out_clk stopped during the soft core reset");
      errors++;
    end
    soft_reset = 1'b0;
    @(negedge clk);
    soft_block = 1'b0;
    clear_received();

    // Send in the first cycle after the reset
    fork
      drive_band(0, 6'd7, 1'b1, 1'b0, 3, 16'h0100);
      drive_band(1, 6'd15, 1'b1, 1'b0, 2, 16'h0200);
    join
    wait_drained(100);
    expected_base = {16'h4383};
    add_words(expected_base, 16'h0100, 3);
    expected_diff = {16'hC782};
    add_words(expected_diff, 16'h0200, 2);
    check_layer(0, expected_base, "base layer after soft reset");
    check_layer(1, expected_diff, "differential layer after soft reset");

    // Chip reset in each phase of clk and of out_clk
    $display("brc_out_tb: chip reset against out_clk");
    for (int phase = 0; phase < 2; phase++) begin
      for (int step = 0; step < 5; step++) begin
        @(posedge clk);
        while (out_clk != phase[0]) begin
          @(posedge clk);
        end
        #(0.4ns + step * 1.9ns);
        rst_n = 1'b0;
        receive_state = RECEIVE_MARK;
        repeat (4) @(negedge clk);
        if (out_clk || out_valid) begin
          $display("ERROR: out_clk %b, out_valid %b during chip reset", out_clk, out_valid);
          errors++;
        end
        #(0.2ns + step * 0.7ns);
        rst_n = 1'b1;
        clear_received();
        fork
          drive_band(0, 6'd1, 1'b1, 1'b0, 1, 16'h0300);
        join
        wait_drained(40);
        expected_base = {16'h4081, 16'h0300};
        check_layer(0, expected_base, $sformatf("base layer after chip reset, out_clk %0d, step %0d", phase, step));
      end
    end

    if (words_received == 0) begin
      $display("ERROR: no words received");
      errors++;
    end
    if (errors == 0) begin
      $display("brc_out_tb: PASS");
    end else begin
      $display("brc_out_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("brc_out_tb: FAIL, time-out");
    $finish;
  end

endmodule
