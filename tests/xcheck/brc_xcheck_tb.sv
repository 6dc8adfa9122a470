// Four-state check of the control outputs

`timescale 1ns/1ps

module brc_xcheck_tb;

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic        out_ready = 1'b1;
  logic        ring_sync_in = 1'b0;
  logic        ring_data_in = 1'b0;
  wire         in_ready;
  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         ring_sync_out;
  wire         ring_data_out;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;
  wire  [3:0]  scan_out;

  brc_chip dut (
    .in_clk        (in_clk),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ring_clk      (ring_clk),
    .ring_sync_in  (ring_sync_in),
    .ring_data_in  (ring_data_in),
    .ring_sync_out (ring_sync_out),
    .ring_data_out (ring_data_out),
    .irq           (irq),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  always #4.715 clk = ~clk;

  initial begin
    #3.3;
    forever #9.43 in_clk = ~in_clk;
  end

  initial begin
    #7.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  logic [7:0] controls;
  assign controls = {in_ready, out_valid, out_clk, ring_sync_out, ring_data_out, irq, bist_done, bist_fail};

  int samples = 0;
  int unknown = 0;
  int responses = 0;
  int out_clk_rises = 0;

  always @(posedge ring_sync_out) responses++;
  always @(posedge out_clk) out_clk_rises++;

  // Read ID over the ring once, so that a response frame leaves the chip
  task automatic ring_read_id();
    logic [39:0] frame;
    frame = {1'b0, 7'h00, 32'h0};
    for (int i = 39; i >= 0; i--) begin
      @(posedge ring_clk);
      ring_sync_in <= (i == 39);
      ring_data_in <= frame[i];
    end
    @(posedge ring_clk);
    ring_sync_in <= 1'b0;
    ring_data_in <= 1'b0;
  endtask

  initial begin
    $display("xcheck: chip reset for 200 ns");
    #200.0;
    rst_n = 1'b1;
    $display("xcheck: released at %0t, checking the control outputs", $time);

    // Sample on both clk edges from 100 ns after the release
    #100.0;
    fork
      ring_read_id();
      repeat (800) begin
        @(clk);
        #1.0;
        samples++;
        if ($isunknown(controls)) begin
          unknown++;
          if (unknown <= 10) begin
            $display("xcheck: %0t: unknown control output: in_ready %b out_valid %b out_clk %b ring_sync_out %b ring_data_out %b irq %b bist_done %b bist_fail %b",
                     $time, in_ready, out_valid, out_clk, ring_sync_out, ring_data_out, irq, bist_done, bist_fail);
          end
        end
      end
    join

    // The ring must have answered and out_clk must run, or the samples prove little
    if (responses == 0) begin
      $display("xcheck: no ring response to the ID read");
      unknown++;
    end
    if (out_clk_rises == 0) begin
      $display("xcheck: out_clk never rose");
      unknown++;
    end

    if (unknown == 0) begin
      $display("xcheck: %0d samples, no X or Z, %0d out_clk rises, ring answered", samples, out_clk_rises);
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d failures in %0d samples", unknown, samples);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
