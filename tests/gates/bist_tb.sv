// Memory BIST bench on the chip netlist

`timescale 1ns/1ps

`include "bist_count.svh"

module bist_tb;

  localparam int BAND_MACROS = `BIST_BAND_MACROS;
  localparam int MACROS = BAND_MACROS + 4;
  localparam logic [6:0] BIST_ADDR = 7'h04;
  localparam logic [6:0] STATUS_ADDR = 7'h02;
  localparam int RESPONSE_CYCLES = 16;
  localparam int RUN_LIMIT = 60000;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_sync_in = 1'b0;
  logic ring_data_in = 1'b0;
  logic ring_sync_out;
  logic ring_data_out;
  logic bist_done;
  logic bist_fail;
  logic in_ready;
  logic out_valid;

  int errors = 0;
  string fault_name = "";
  int fault_macro = -1;
  int fault_addr = 0;
  int fault_bit = 0;
  int fault_value = 0;

  // Run each clock at its own rate, with offsets so that no edges meet
  always #4.715 clk = ~clk;
  initial begin
    #2.3;
    forever #9.43 in_clk = ~in_clk;
  end
  initial begin
    #7.1;
    forever #20 ring_clk = ~ring_clk;
  end

  brc_chip dut (
    .in_clk(in_clk),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(16'h0000),
    .out_clk(),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(),
    .ring_clk(ring_clk),
    .ring_sync_in(ring_sync_in),
    .ring_data_in(ring_data_in),
    .ring_sync_out(ring_sync_out),
    .ring_data_out(ring_data_out),
    .irq(),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out()
  );

  // Macro pins, from the netlist
  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] bist_write;
  logic [MACROS-1:0] bist_read;
  logic [MACROS-1:0] functional_men;
  logic [MACROS-1:0] write_clock;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] port_a_en;
  logic [MACROS-1:0] port_a_men;
  logic [MACROS-1:0] port_b_en;
  logic [MACROS-1:0] port_b_men;

  `include "bist_probes.svh"

  // Count BIST operations that reach each macro with its clock running
  // Pins are sampled on the clk edge and the gated macro clock 1 ns later, while it is still high.
  int writes [MACROS];
  int reads [MACROS];
  int functional_cycles;
  int hold_cycles;
  int reset_cycles;
  int port_cycles;
  int most_band_active;
  int most_active;
  bit counting = 0;

  always @(posedge clk) begin
    logic [MACROS-1:0] write_sample;
    logic [MACROS-1:0] read_sample;
    int band_active;
    int active;
    write_sample = bist_write;
    read_sample = bist_read;
    band_active = 0;
    active = 0;
    for (int i = 0; i < MACROS; i++) begin
      if (bist_en[i]) begin
        active++;
        band_active += i < BAND_MACROS ? 1 : 0;
      end
    end
    if (counting) begin
      most_band_active = band_active > most_band_active ? band_active : most_band_active;
      most_active = active > most_active ? active : most_active;
      hold_cycles += dut.\u_core.bist_hold  ? 1 : 0;
      reset_cycles += dut.\u_core.bist_hold  && !dut.\u_core.core_rst_n  ? 1 : 0;
      if (dut.\u_core.bist_hold  && !dut.\u_core.core_rst_n ) begin
        if (functional_men != '0) begin
          functional_cycles++;
          if (functional_cycles <= 3) begin
            $display("ERROR: held cycle %0d, functional enables %b", hold_cycles, functional_men);
          end
        end
        if (in_ready || out_valid) begin
          port_cycles++;
          if (port_cycles <= 3) begin
            $display("ERROR: held cycle %0d, in_ready %b out_valid %b", hold_cycles, in_ready, out_valid);
          end
        end
      end
    end
    #1;
    if (counting) begin
      for (int i = 0; i < MACROS; i++) begin
        writes[i] += write_sample[i] & write_clock[i] ? 1 : 0;
        reads[i] += read_sample[i] & read_clock[i] ? 1 : 0;
      end
    end
  end

  // Report the BIST run and each group of macros in BIST as activity windows
  // The power estimate reads these lines from the log to cut the dump.
  logic [MACROS-1:0] group_en = '0;
  realtime group_from = 0.0;
  realtime hold_from = 0.0;
  bit hold_seen = 0;
  int groups = 0;

  always @(posedge clk) begin
    string members;
    if (counting && dut.\u_core.bist_hold  && !hold_seen) begin
      hold_seen = 1;
      hold_from = $realtime;
    end else if (counting && !dut.\u_core.bist_hold  && hold_seen) begin
      hold_seen = 0;
      $display("bist_tb: window run %0.3f %0.3f ns", hold_from, $realtime);
    end
    if (counting && bist_en != group_en) begin
      if (group_en != '0) begin
        groups++;
        members = "";
        for (int i = 0; i < MACROS; i++) begin
          if (group_en[i]) begin
            members = {members, members == "" ? "" : "+", macro_name(i)};
          end
        end
        $display("bist_tb: window group%0d %0.3f %0.3f ns %s", groups, group_from, $realtime, members);
      end
      group_en = bist_en;
      group_from = $realtime;
    end
  end

  // Check the datasheet rule for BIST_EN, which the netlist no longer asserts
  // A port's BIST_EN may change between two edges only if MEN and BIST_MEN are low on both.
  logic [MACROS-1:0] last_a_en = '0;
  logic [MACROS-1:0] last_a_men = '0;
  logic [MACROS-1:0] last_b_en = '0;
  logic [MACROS-1:0] last_b_men = '0;
  int switches = 0;
  int switch_errors = 0;

  always @(posedge clk) begin
    for (int i = 0; i < MACROS; i++) begin
      if (port_a_en[i] != last_a_en[i]) begin
        switches++;
        if (port_a_men[i] || last_a_men[i]) begin
          switch_errors++;
          $display("ERROR: %s port A BIST_EN changed next to an enabled edge", macro_name(i));
        end
      end
      if (port_b_en[i] != last_b_en[i]) begin
        switches++;
        if (port_b_men[i] || last_b_men[i]) begin
          switch_errors++;
          $display("ERROR: %s port B BIST_EN changed next to an enabled edge", macro_name(i));
        end
      end
    end
    last_a_en = port_a_en;
    last_a_men = port_a_men;
    last_b_en = port_b_en;
    last_b_men = port_b_men;
  end

  // Collect response frames from the ring
  logic [39:0] responses [$];
  int ring_edges = 0;
  int request_end = 0;
  int response_start = 0;
  bit in_frame = 0;
  int frame_bits = 0;
  logic [39:0] frame_shift;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (in_frame) begin
      frame_shift = {frame_shift[38:0], ring_data_out};
      frame_bits++;
      if (frame_bits == 40) begin
        responses.push_back(frame_shift);
        in_frame = 0;
      end
    end else if (ring_sync_out) begin
      in_frame = 1;
      frame_bits = 1;
      frame_shift = {39'd0, ring_data_out};
      response_start = ring_edges;
    end
  end

  task automatic check(input string what, input bit condition);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // Send one request frame, driving on the falling edge of ring_clk
  task automatic send(input bit write, input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    frame = {write, address, data};
    for (int i = 39; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_sync_in = i == 39;
      ring_data_in = frame[i];
    end
    @(posedge ring_clk);
    request_end = ring_edges;
    @(negedge ring_clk);
    ring_sync_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  // Wait for the response and check its echo and start
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    logic [39:0] frame;
    send(write, address, data);
    while (responses.size() == 0 && ring_edges < request_end + RESPONSE_CYCLES + 41) begin
      @(posedge ring_clk);
    end
    if (responses.size() == 0) begin
      $display("ERROR: no response to the %s of 0x%02h", write ? "write" : "read", address);
      errors++;
      value = '0;
      return;
    end
    frame = responses.pop_front();
    check($sformatf("response to 0x%02h starts %0d ring_clk cycles after the request", address,
                    response_start - request_end), response_start - request_end <= RESPONSE_CYCLES);
    check($sformatf("response echo %b 0x%02h", frame[39], frame[38:32]), frame[39:32] == {write, address});
    value = frame[31:0];
    repeat (2) @(posedge ring_clk);
  endtask

  initial begin
    logic [31:0] value;
    logic [MACROS-1:0] expected_mask;
    bit expected_fail;
    int cycles;
    int left;
    string vcd_file;

    // Pick the planted fault by macro name, if any
    if ($value$plusargs("fault=%s", fault_name)) begin
      for (int i = 0; i < MACROS; i++) begin
        if (macro_name(i) == fault_name) begin
          fault_macro = i;
        end
      end
      if (fault_macro < 0) begin
        $fatal(1, "bist_tb: FAIL, no macro named %s", fault_name);
      end
    end
    void'($value$plusargs("fault_addr=%d", fault_addr));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    expected_mask = '0;
    if (fault_macro >= 0 && fault_macro < MACROS) begin
      expected_mask[fault_macro] = 1'b1;
      $display("bist_tb: planting %s (fail bit %0d), address %0d, bit %0d stuck at %0d", fault_name,
               16 + fault_macro, fault_addr, fault_bit, fault_value);
    end else begin
      $display("bist_tb: no planted fault");
    end
    expected_fail = expected_mask != '0;
    fill_macros();

    // Reset the chip with every clock running
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    $display("bist_tb: %0.3f us, out of reset", $realtime / 1000.0);
    check("bist_done and bist_fail low after reset", !bist_done && !bist_fail);

    // Start BIST over the ring
    for (int i = 0; i < MACROS; i++) begin
      writes[i] = 0;
      reads[i] = 0;
    end
    functional_cycles = 0;
    hold_cycles = 0;
    reset_cycles = 0;
    port_cycles = 0;
    most_band_active = 0;
    most_active = 0;
    counting = 1;

    // Dump the pins of every cell from here on, for the power estimate
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $display("bist_tb: dumping cell pins to %s", vcd_file);
      $dumpfile(vcd_file);
      $dumpvars(2, dut);
    end
    access(1'b1, BIST_ADDR, 32'h0000_0001, value);
    $display("bist_tb: %0.3f us, BIST started, response 0x%08h", $realtime / 1000.0, value);

    // Check the run is visible in the register
    access(1'b0, BIST_ADDR, 32'h0, value);
    $display("bist_tb: BIST register while running 0x%08h", value);
    check("BIST register shows running and not done", value[0] && !value[1]);

    // Wait for bist_done at its pad
    cycles = 0;
    while (!bist_done && cycles < RUN_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (cycles % 10000 == 0) begin
        $display("bist_tb: %0d clk cycles", cycles);
      end
    end
    repeat (4) @(posedge clk);
    counting = 0;
    $display("bist_tb: %0.3f us, bist_done %b bist_fail %b after %0d clk cycles", $realtime / 1000.0, bist_done,
             bist_fail, cycles);
    check("bist_done within the limit", bist_done);
    check($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail), bist_fail == expected_fail);

    // Read the result over the ring
    access(1'b0, BIST_ADDR, 32'h0, value);
    $display("bist_tb: BIST register 0x%08h, running %b done %b fail %b mask %b", value, value[0], value[1],
             value[2], value[16+:MACROS]);
    check("BIST register running clear", !value[0]);
    check("BIST register done set", value[1]);
    check($sformatf("BIST register fail %b, expected %b", value[2], expected_fail), value[2] == expected_fail);
    check($sformatf("BIST register mask %b, expected %b", value[16+:MACROS], expected_mask),
          value[16+:MACROS] == expected_mask && value[31:16+MACROS] == '0);
    access(1'b0, STATUS_ADDR, 32'h0, value);
    $display("bist_tb: STATUS register 0x%08h", value);
    check("STATUS bist done set", value[4]);
    check($sformatf("STATUS bist fail %b, expected %b", value[5], expected_fail), value[5] == expected_fail);

    // Check that every macro went through March C- on its BIST port
    for (int i = 0; i < MACROS; i++) begin
      left = ones_left(i);
      if (i == fault_macro && fault_value != 0) begin
        left -= 1;
      end
      $display("bist_tb: %-7s %0d BIST writes, %0d BIST reads, %0d words left nonzero", macro_name(i), writes[i],
               reads[i], left);
      check($sformatf("%s takes %0d writes and reads", macro_name(i), 5 * depth(i)),
            writes[i] == 5 * depth(i) && reads[i] == 5 * depth(i));
      check($sformatf("%s cleared by the last March element", macro_name(i)), left == 0);
    end
    $display("bist_tb: peak %0d macros in BIST, %0d of them band buffer", most_active, most_band_active);
    check("at most two band-buffer macros at once", most_band_active <= 2);
    check("at most four macros at once", most_active <= 4);
    check($sformatf("%0d BIST groups, expected %0d", groups, (BAND_MACROS + 1) / 2 + 1),
          groups == (BAND_MACROS + 1) / 2 + 1);
    $display("bist_tb: BIST hold for %0d clk cycles, core in reset for %0d of them", hold_cycles, reset_cycles);
    check("core in reset for most of the hold", reset_cycles > hold_cycles - 16);
    check("functional enables low while the core is held", functional_cycles == 0);
    check("in_ready and out_valid low while the core is held", port_cycles == 0);
    $display("bist_tb: %0d BIST_EN changes, %0d next to an enabled edge", switches, switch_errors);
    check("BIST_EN rule kept", switch_errors == 0);

    if (errors != 0) begin
      $fatal(1, "bist_tb: FAIL with %0d errors", errors);
    end
    $display("bist_tb: PASS");
    $finish;
  end

endmodule
