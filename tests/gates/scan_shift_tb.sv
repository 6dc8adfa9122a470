// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA_CYCLES = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  int lengths [CHAINS];
  int inversions [CHAINS];
  int errors = 0;

  // Shift at 25 MHz
  always #20 clk = ~clk;

  brc_chip dut (
    .in_clk(1'b0),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(16'h0000),
    .out_clk(),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .ring_clk(1'b0),
    .ring_sync_in(1'b0),
    .ring_data_in(1'b0),
    .ring_sync_out(),
    .ring_data_out(),
    .irq(),
    .bist_done(),
    .bist_fail(),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Advance a 32-bit Galois LFSR
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'hA300_0000) : (state >> 1);
  endfunction

  initial begin
    int longest;
    int cycles;
    int mismatches [CHAINS];
    int checked [CHAINS];
    logic [31:0] lfsr [CHAINS];
    bit pattern [CHAINS][];

    // Take the chain lengths from the netlist trace
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), lengths[c]) || lengths[c] < 1) begin
        $fatal(1, "scan_shift_tb: FAIL, no +chain%0d_length", c);
      end
      if (!$value$plusargs($sformatf("chain%0d_inversion=%%d", c), inversions[c])) begin
        inversions[c] = 0;
      end
      $display("scan_shift_tb: chain %0d, %0d flip-flops, inversion %0d", c, lengths[c], inversions[c]);
    end

    // Draw the pattern of each chain
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = lengths[c] > longest ? lengths[c] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1357_9BDF + 32'(c) * 32'h0F0F_1111;
      pattern[c] = new[cycles];
      for (int i = 0; i < cycles; i++) begin
        lfsr[c] = lfsr_step(lfsr[c]);
        pattern[c][i] = lfsr[c][0];
      end
      mismatches[c] = 0;
      checked[c] = 0;
    end
    $display("scan_shift_tb: shifting %0d cycles with test_mode=1, scan_en=1, rst_n=1", cycles);

    // Drive on the falling edge and compare before the next rising edge
    // After rising edge number e the last flip-flop of a chain of L holds pattern bit e - L.
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= lengths[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][edge_count - lengths[c]] ^ inversions[c][0])) begin
            mismatches[c]++;
            if (mismatches[c] <= 5) begin
              $display("ERROR: chain %0d, shift %0d: scan_out %b, expected %b", c, edge_count,
                       scan_out[c], pattern[c][edge_count - lengths[c]] ^ inversions[c][0]);
            end
          end
        end
        scan_in[c] = edge_count < cycles ? pattern[c][edge_count] : 1'b0;
      end
      if (edge_count % 1000 == 0) begin
        $display("scan_shift_tb: %0d shifts", edge_count);
      end
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift_tb: chain %0d: %0d bits compared, %0d mismatches", c, checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] < EXTRA_CYCLES) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "scan_shift_tb: FAIL on %0d chains", errors);
    end
    $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
