// Register ring bench

module brc_ring_tb;

  localparam realtime CLK_HALF = 4.715ns;
  localparam realtime RING_HALF = 20ns;
  localparam int BIST_MACROS = 9;
  localparam int MAX_LATENCY = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  logic ring_sync_in = 1'b0;
  logic ring_data_in = 1'b0;
  logic ring_sync_out;
  logic ring_data_out;
  logic irq;
  logic bist_done;
  logic bist_fail;

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        overrun_toggle;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        status_irq;
  logic        status_bist_done;
  logic        status_bist_fail;

  logic core_soft_reset;
  logic input_soft_reset;
  logic core_in_reset = 1'b0;
  logic bist_start;
  logic bist_running = 1'b0;
  logic bist_level_done = 1'b0;
  logic bist_level_fail = 1'b0;
  logic [BIST_MACROS-1:0] bist_fail_macros = '0;
  logic image_done = 1'b0;
  logic stream_error = 1'b0;
  logic band_close = 1'b0;
  logic        tbl_wr_valid;
  logic [8:0]  tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic        tbl_busy = 1'b0;

  int errors = 0;
  int bist_starts = 0;
  int table_writes = 0;
  logic [8:0]  last_table_addr;
  logic [31:0] last_table_data;

  // Clocks, with the ring starting off the clk grid
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.1ns;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  brc_ring_port u_ring_port (
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_sync_in    (ring_sync_in),
    .ring_data_in    (ring_data_in),
    .ring_sync_out   (ring_sync_out),
    .ring_data_out   (ring_data_out),
    .irq             (irq),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .overrun_toggle  (overrun_toggle),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .status_irq      (status_irq),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail)
  );

  brc_regfile #(
    .BIST_MACROS(BIST_MACROS)
  ) u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .overrun_toggle  (overrun_toggle),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .status_irq      (status_irq),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail),
    .core_soft_reset (core_soft_reset),
    .input_soft_reset(input_soft_reset),
    .core_in_reset   (core_in_reset),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_level_done),
    .bist_fail       (bist_level_fail),
    .bist_fail_macros(bist_fail_macros),
    .image_done      (image_done),
    .stream_error    (stream_error),
    .band_close      (band_close),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_busy        (tbl_busy)
  );

  // Record BIST starts and table writes
  always @(posedge clk) begin
    if (bist_start) begin
      bist_starts++;
    end
    if (tbl_wr_valid) begin
      table_writes++;
      last_table_addr = tbl_wr_addr;
      last_table_data = tbl_wr_data;
    end
  end

  // Watch the ring output between frames
  int out_bit = 40;

  always @(negedge ring_clk) begin
    if (rst_n) begin
      if (ring_sync_out) begin
        if (out_bit < 40) begin
          $display("ERROR: ring_sync_out at bit %0d of a response", out_bit);
          errors++;
        end
        out_bit = 1;
      end else if (out_bit < 40) begin
        out_bit++;
      end else if (ring_data_out) begin
        $display("ERROR: ring_data_out is 1 between frames");
        errors++;
      end
    end
  end

  // Send one request frame, driven on falling edges
  task automatic send_frame(input logic write, input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    frame = {write, address, data};
    for (int i = 39; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_sync_in = (i == 39);
      ring_data_in = frame[i];
    end
    @(negedge ring_clk);
    ring_sync_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  // Collect one response frame and measure its latency
  task automatic receive_frame(output logic [39:0] frame, output int latency);
    latency = 1;
    while (!ring_sync_out && latency < 64) begin
      @(negedge ring_clk);
      latency++;
    end
    frame = '0;
    if (!ring_sync_out) begin
      $display("ERROR: no response frame");
      errors++;
      return;
    end
    for (int i = 39; i >= 0; i--) begin
      frame[i] = ring_data_out;
      if (i > 0) begin
        @(negedge ring_clk);
      end
    end
    @(negedge ring_clk);
  endtask

  // Access one register and check the response
  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        input logic [31:0] expected, input string what);
    logic [39:0] frame;
    int latency;
    send_frame(write, address, data);
    receive_frame(frame, latency);
    if (latency > MAX_LATENCY + 1) begin
      $display("ERROR: %s: response after %0d ring_clk cycles", what, latency - 1);
      errors++;
    end
    if (frame != {write, address, expected}) begin
      $display("ERROR: %s: response %010h, expected %010h", what, frame, {write, address, expected});
      errors++;
    end else begin
      $display("brc_ring_tb: %s: %08h after %0d cycles", what, frame[31:0], latency - 1);
    end
  endtask

  // Pulse one clk-domain event
  task automatic pulse(ref logic event_line);
    @(negedge clk);
    event_line = 1'b1;
    @(negedge clk);
    event_line = 1'b0;
  endtask

  task automatic expect_level(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $display("ERROR: %s is %b, expected %b", what, actual, expected);
      errors++;
    end
  endtask

  // Send a second request a given number of cycles into a response
  // The last response bit is seen 39 falling edges after the first, and a
  // request whose first bit is driven then is the earliest one accepted.
  task automatic check_follow_on(input int offset, input logic dropped);
    logic [39:0] frame;
    int latency;
    fork
      access(1'b0, 7'h00, 32'h0, 32'h4252_4301, "read ID");
      begin
        wait (ring_sync_out);
        repeat (offset) @(negedge ring_clk);
        send_frame(1'b0, 7'h03, 32'h0);
        if (dropped) begin
          repeat (30) @(negedge ring_clk);
          if (ring_sync_out || out_bit < 40) begin
            $display("ERROR: request at cycle %0d of a response was answered", offset);
            errors++;
          end
        end else begin
          receive_frame(frame, latency);
          if (frame != {1'b0, 7'h03, 32'h0000_0001} || latency > MAX_LATENCY + 1) begin
            $display("ERROR: request at cycle %0d of a response: %010h after %0d", offset, frame, latency - 1);
            errors++;
          end else begin
            $display("brc_ring_tb: request at cycle %0d of a response answered", offset);
          end
        end
      end
    join
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Read the identity
    $display("brc_ring_tb: identity and plain registers");
    access(1'b0, 7'h00, 32'h0, 32'h4252_4301, "read ID");
    access(1'b1, 7'h00, 32'hFFFF_FFFF, 32'h4252_4301, "write ID is ignored");
    access(1'b0, 7'h7F, 32'h0, 32'h0, "read unused address");

    // Write and read back
    access(1'b1, 7'h03, 32'hFFFF_FFFF, 32'h0000_003F, "write IRQ_ENABLE");
    access(1'b0, 7'h03, 32'h0, 32'h0000_003F, "read IRQ_ENABLE");
    access(1'b1, 7'h01, 32'h0000_0003, 32'h0000_0003, "write CONTROL both resets");
    expect_level(core_soft_reset, 1'b1, "core_soft_reset");
    expect_level(input_soft_reset, 1'b1, "input_soft_reset");
    access(1'b1, 7'h01, 32'h0000_0000, 32'h0000_0000, "write CONTROL clear");
    expect_level(core_soft_reset, 1'b0, "core_soft_reset");

    // Set status bits and clear them one at a time
    $display("brc_ring_tb: sticky status and irq");
    pulse(image_done);
    pulse(stream_error);
    access(1'b0, 7'h02, 32'h0, 32'h0000_0003, "read STATUS");
    repeat (6) @(negedge ring_clk);
    expect_level(irq, 1'b1, "irq with status set");
    access(1'b1, 7'h02, 32'h0000_0001, 32'h0000_0002, "clear STATUS image done");
    repeat (6) @(negedge ring_clk);
    expect_level(irq, 1'b1, "irq with stream error left");
    access(1'b1, 7'h02, 32'h0000_0002, 32'h0000_0000, "clear STATUS stream error");
    repeat (6) @(negedge ring_clk);
    expect_level(irq, 1'b0, "irq after clear");

    // Mask the interrupt
    access(1'b1, 7'h03, 32'h0000_0002, 32'h0000_0002, "enable stream error only");
    pulse(image_done);
    repeat (6) @(negedge ring_clk);
    expect_level(irq, 1'b0, "irq for a masked bit");
    access(1'b1, 7'h02, 32'h0000_003F, 32'h0000_0000, "clear STATUS all");

    // Count images and bands, then clear with the core reset
    $display("brc_ring_tb: COUNT");
    repeat (3) pulse(image_done);
    repeat (2) pulse(band_close);
    access(1'b0, 7'h07, 32'h0, 32'h0002_0005, "read COUNT, two earlier images included");
    @(negedge clk);
    core_in_reset = 1'b1;
    repeat (3) @(negedge clk);
    core_in_reset = 1'b0;
    access(1'b0, 7'h07, 32'h0, 32'h0000_0000, "read COUNT after core reset");
    access(1'b1, 7'h02, 32'h0000_003F, 32'h0000_0000, "clear STATUS all");

    // Load table words
    $display("brc_ring_tb: prediction table");
    access(1'b1, 7'h05, 32'h0000_01FE, 32'h0000_01FE, "write TABLE_ADDR");
    access(1'b1, 7'h06, 32'hA5A5_0001, 32'h0000_0000, "write TABLE_DATA");
    if (table_writes != 1 || last_table_addr != 9'h1FE || last_table_data != 32'hA5A5_0001) begin
      $display("ERROR: table write %0d at %h of %h", table_writes, last_table_addr, last_table_data);
      errors++;
    end
    access(1'b1, 7'h06, 32'hA5A5_0002, 32'h0000_0000, "write TABLE_DATA again");
    if (table_writes != 2 || last_table_addr != 9'h1FF) begin
      $display("ERROR: second table write %0d at %h", table_writes, last_table_addr);
      errors++;
    end
    access(1'b0, 7'h05, 32'h0, 32'h0000_0000, "read TABLE_ADDR after wrap");

    // Refuse table writes while busy and while the core is in reset
    tbl_busy = 1'b1;
    access(1'b1, 7'h06, 32'h1111_1111, 32'h0000_0000, "write TABLE_DATA while busy");
    tbl_busy = 1'b0;
    core_in_reset = 1'b1;
    access(1'b1, 7'h06, 32'h2222_2222, 32'h0000_0000, "write TABLE_DATA in core reset");
    core_in_reset = 1'b0;
    if (table_writes != 2) begin
      $display("ERROR: a refused table write reached the table");
      errors++;
    end
    access(1'b0, 7'h05, 32'h0, 32'h0000_0000, "read TABLE_ADDR after refusals");
    access(1'b0, 7'h02, 32'h0, 32'h0000_0004, "read STATUS write refused");
    access(1'b1, 7'h02, 32'h0000_0004, 32'h0000_0000, "clear STATUS write refused");

    // Start BIST and report its result
    $display("brc_ring_tb: BIST");
    access(1'b1, 7'h04, 32'h0000_0001, 32'h0000_0000, "write BIST start");
    if (bist_starts != 1) begin
      $display("ERROR: %0d BIST start pulses", bist_starts);
      errors++;
    end
    @(negedge clk);
    bist_running = 1'b1;
    access(1'b1, 7'h04, 32'h0000_0001, 32'h0000_0001, "write BIST start while running");
    if (bist_starts != 1) begin
      $display("ERROR: a start while running was passed on");
      errors++;
    end
    @(negedge clk);
    bist_running = 1'b0;
    bist_level_done = 1'b1;
    bist_level_fail = 1'b1;
    bist_fail_macros = 9'h104;
    repeat (8) @(negedge ring_clk);
    expect_level(bist_done, 1'b1, "bist_done pad");
    expect_level(bist_fail, 1'b1, "bist_fail pad");
    access(1'b0, 7'h04, 32'h0, 32'h0104_0006, "read BIST");
    access(1'b0, 7'h02, 32'h0, 32'h0000_0030, "read STATUS BIST bits");
    access(1'b1, 7'h02, 32'h0000_0030, 32'h0000_0000, "clear STATUS BIST bits");
    @(negedge clk);
    bist_level_done = 1'b0;
    bist_level_fail = 1'b0;
    repeat (8) @(negedge ring_clk);
    expect_level(bist_done, 1'b0, "bist_done pad");

    // Start a request during a response and expect it dropped
    $display("brc_ring_tb: overrun");
    access(1'b1, 7'h03, 32'h0000_0001, 32'h0000_0001, "write IRQ_ENABLE");
    fork
      send_frame(1'b0, 7'h00, 32'h0);
      begin
        logic [39:0] frame;
        int latency;
        repeat (42) @(negedge ring_clk);
        receive_frame(frame, latency);
      end
      begin
        wait (ring_sync_out);
        repeat (10) @(negedge ring_clk);
        send_frame(1'b1, 7'h03, 32'h0000_0000);
      end
    join
    repeat (30) @(negedge ring_clk);
    if (ring_sync_out || out_bit < 40) begin
      $display("ERROR: a dropped request was answered");
      errors++;
    end
    access(1'b0, 7'h03, 32'h0, 32'h0000_0001, "read IRQ_ENABLE after the dropped write");
    access(1'b0, 7'h02, 32'h0, 32'h0000_0008, "read STATUS ring overrun");
    access(1'b1, 7'h02, 32'h0000_0008, 32'h0000_0000, "clear STATUS ring overrun");

    // Start requests one cycle before and right at the end of a response
    $display("brc_ring_tb: requests at the end of a response");
    check_follow_on(38, 1'b1);
    check_follow_on(39, 1'b0);
    access(1'b0, 7'h02, 32'h0, 32'h0000_0008, "read STATUS after the early request");
    access(1'b1, 7'h02, 32'h0000_0008, 32'h0000_0000, "clear STATUS ring overrun");
    check_follow_on(39, 1'b0);
    access(1'b0, 7'h02, 32'h0, 32'h0000_0000, "read STATUS after the follow-on request");

    // Reset the chip in the middle of a response, then access at once
    $display("brc_ring_tb: chip reset in mid-frame");
    access(1'b1, 7'h03, 32'h0000_0015, 32'h0000_0015, "write IRQ_ENABLE");
    fork
      send_frame(1'b0, 7'h00, 32'h0);
      begin
        wait (ring_sync_out);
        repeat (12) @(negedge ring_clk);
        #7ns;
        rst_n = 1'b0;
      end
    join
    repeat (3) @(negedge ring_clk);
    expect_level(ring_data_out, 1'b0, "ring_data_out in reset");
    expect_level(ring_sync_out, 1'b0, "ring_sync_out in reset");
    rst_n = 1'b1;
    out_bit = 40;
    repeat (3) @(negedge ring_clk);
    access(1'b0, 7'h03, 32'h0, 32'h0000_0000, "read IRQ_ENABLE after chip reset");
    access(1'b0, 7'h00, 32'h0, 32'h4252_4301, "read ID after chip reset");

    if (errors == 0) begin
      $display("brc_ring_tb: PASS");
    end else begin
      $display("brc_ring_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("brc_ring_tb: FAIL, time-out");
    $finish;
  end

endmodule
