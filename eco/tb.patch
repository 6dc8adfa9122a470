Release 1.4 testbench: band-closed interrupt and ID 0x42524302

--- a/tb/brc_tb_pkg.sv
+++ b/tb/brc_tb_pkg.sv
@@ -14,7 +14,7 @@
   localparam logic [6:0] REG_TABLE_DATA = 7'h06;
   localparam logic [6:0] REG_COUNT      = 7'h07;
 
-  localparam logic [31:0] CHIP_ID = 32'h4252_4301;
+  localparam logic [31:0] CHIP_ID = 32'h4252_4302;
 
   // STATUS and IRQ_ENABLE bits
   localparam int STATUS_IMAGE_DONE    = 0;
@@ -23,6 +23,7 @@
   localparam int STATUS_RING_OVERRUN  = 3;
   localparam int STATUS_BIST_DONE     = 4;
   localparam int STATUS_BIST_FAIL     = 5;
+  localparam int STATUS_BAND_CLOSED   = 6;
 
   // CONTROL bits
   localparam logic [31:0] CONTROL_CORE_RESET = 32'h1;
--- a/tb/brc_chip_tb.sv
+++ b/tb/brc_chip_tb.sv
@@ -614,6 +614,7 @@
     int     hold_word;
     int     polls;
     logic [31:0] value;
+    logic [31:0] status_value;
     real    start_time;
     longint cycles;
     longint pixels;
@@ -663,6 +664,11 @@
     end while (value[31:16] < 1);
     $display("%0t ns: workload: band 0 closed, releasing band 1", $realtime);
 
+    // Clear band_closed while band 1 is held back
+    ring_expect(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED, 32'h1 << STATUS_BAND_CLOSED, "STATUS.band_closed after band 0");
+    ring_write(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED);
+    ring_expect(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED, 32'h0, "STATUS.band_closed after its clear");
+
     // Count clk cycles from the in_clk edge that takes the first word of band 1 to the rise of
     // irq on image end. The decoder is idle when the count starts, and irq rises only after the
     // last pixel of band 2, so the FIFO and ring latencies count against the decoder.
@@ -671,6 +677,24 @@
     wait (u_host.mark_time > 0.0);
     start_time = u_host.mark_time;
     irq_rise_cycle = -1;
+
+    // Watch band_closed until band 1 closes. STATUS is read before COUNT, so the bit set while
+    // COUNT still shows one band is a set without a band close. The irq rise is taken by its
+    // own process, so these reads leave the figure as it is.
+    polls = 0;
+    do begin
+      repeat (8) poll();
+      ring_read(REG_STATUS, status_value);
+      ring_read(REG_COUNT, value);
+      if (value[31:16] < 2 && status_value[STATUS_BAND_CLOSED]) fail("STATUS.band_closed set before band 1 closed");
+      polls++;
+      if (polls > 2000) fail("band 1 never closed");
+    end while (value[31:16] < 2);
+    ring_expect(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED, 32'h1 << STATUS_BAND_CLOSED, "STATUS.band_closed after band 1");
+    ring_write(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED);
+    ring_expect(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED, 32'h0, "STATUS.band_closed after its clear");
+    $display("%0t ns: workload: band 1 closed", $realtime);
+
     while (irq_rise_cycle < 0) begin
       poll();
       if ($realtime - start_time > 2.0e6 * clk_period) fail("no image end after band 2");
@@ -696,6 +720,9 @@
     $display("FIGURE busy_from_ns %0.0f", start_time);
     $display("FIGURE busy_to_ns %0.0f", busy_to);
     ring_expect(REG_COUNT, 32'hFFFF_0000, 32'h0003_0000, "COUNT bands after band 2");
+    ring_expect(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED, 32'h1 << STATUS_BAND_CLOSED, "STATUS.band_closed after band 2");
+    ring_write(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED);
+    ring_expect(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED, 32'h0, "STATUS.band_closed after its clear");
   endtask
 
   // Coded lines of the copy image, from the model's source image. The manifest gives only
@@ -1289,7 +1316,7 @@
 
     // Read-write fields
     ring_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE width");
+    ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7F, "IRQ_ENABLE width");
     ring_write(REG_IRQ_ENABLE, 32'h0);
     ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE cleared");
     ring_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
@@ -2068,6 +2095,212 @@
     sweep_line_change();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Band-closed interrupt
+
+  localparam logic [31:0] END_BITS = (32'h1 << STATUS_IMAGE_DONE) | (32'h1 << STATUS_BAND_CLOSED);
+
+  // Clear image_done and band_closed by one write whose last request bit is taken offset clk
+  // cycles after the white image's first word, and read both once its band has left. The
+  // white image ends in a short band, which closes in the cycle that ends the image, so the
+  // two bits must read alike at every offset.
+  task automatic clear_trial(input int offset, output bit set);
+    int          white_note;
+    real         start;
+    logic [31:0] value;
+
+    find_role("white", 0, white_note);
+    ring_write(REG_STATUS, END_BITS);
+    ring_expect(REG_STATUS, END_BITS, 32'h0, "STATUS before a timed clear");
+    expect_image(white_note);
+    start_for_request(white_note, sweep_delay(offset), start);
+    if ($realtime > start + sweep_delay(offset) - 40.5 * ring_period + 0.01) begin
+      fail($sformatf("the clear at offset %0d cannot be sent in time", offset));
+    end
+    ring_write(REG_STATUS, END_BITS);
+    wait_output(100000, 200);
+    ring_read(REG_STATUS, value);
+    $display("%0t ns: band_closed: a clear at offset %0d leaves image_done %0b and band_closed %0b", $realtime,
+             offset, value[STATUS_IMAGE_DONE], value[STATUS_BAND_CLOSED]);
+    if (value[STATUS_BAND_CLOSED] != value[STATUS_IMAGE_DONE]) begin
+      fail($sformatf("a clear at offset %0d leaves image_done %0b but band_closed %0b", offset,
+                     value[STATUS_IMAGE_DONE], value[STATUS_BAND_CLOSED]));
+    end
+    set = value[STATUS_IMAGE_DONE];
+  endtask
+
+  // Compare a register like ring_expect, but report a mismatch and go on, so that a fault after
+  // the core reset hides none after BIST
+  task automatic check_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
+                                input string what);
+    logic [31:0] value;
+    ring_read(address, value);
+    $display("%0t ns: band_closed: %s reads 0x%08h", $realtime, what, value);
+    if ((value & mask) != (expected & mask)) begin
+      miss($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
+                     what, address, value, expected, mask));
+    end
+  endtask
+
+  // Check irq once a change of STATUS or IRQ_ENABLE has reached the pad
+  task automatic check_irq(input logic expected, input string what);
+    repeat (6) @(posedge ring_clk);
+    $display("%0t ns: band_closed: irq %0b %s", $realtime, irq, what);
+    if (irq !== expected) miss($sformatf("irq is %0b %s", irq, what));
+  endtask
+
+  // ID, reset values, W1C and irq of band_closed, a clear in the cycle of the band close, and
+  // the return of band_closed and its enable to 0 on each reset
+  task automatic run_band_closed();
+    int          white_note;
+    int          low;
+    int          high;
+    int          middle;
+    bit          set;
+    real         cycles;
+    real         offset_ns;
+    logic [31:0] value;
+    longint      limit;
+
+    watchdog_ns = 3.0e6;
+    clocks_configured = 1;
+    load_case("copy_cut");
+    start_chip(0);
+    find_role("white", 0, white_note);
+    ring_read(REG_ID, value);
+    $display("%0t ns: band_closed: ID reads 0x%08h", $realtime, value);
+    if (value != CHIP_ID) fail($sformatf("ID reads 0x%08h, not 0x%08h", value, CHIP_ID));
+
+    // Reset values and the width of IRQ_ENABLE
+    ring_expect(REG_STATUS, 32'h7F, 32'h0, "STATUS after the power-up reset");
+    ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the power-up reset");
+    ring_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7F, "IRQ_ENABLE width");
+    ring_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Close one band, then clear every other bit
+    $display("%0t ns: band_closed: W1C and irq", $realtime);
+    expect_image(white_note);
+    send_image(white_note);
+    wait_output(100000, 200);
+    ring_expect(REG_STATUS, 32'h7F, END_BITS, "STATUS after an image of one band");
+    ring_write(REG_STATUS, 32'h3F);
+    ring_expect(REG_STATUS, 32'h7F, 32'h1 << STATUS_BAND_CLOSED, "STATUS after a write of 1 to bits 5:0");
+    repeat (6) @(posedge ring_clk);
+    if (irq) fail("irq is 1 with IRQ_ENABLE clear");
+
+    // Enable every bit but band_closed, then band_closed alone
+    ring_write(REG_IRQ_ENABLE, 32'h3F);
+    repeat (6) @(posedge ring_clk);
+    if (irq) fail("irq is 1 with band_closed set and every other bit enabled");
+    ring_write(REG_IRQ_ENABLE, 32'h1 << STATUS_BAND_CLOSED);
+    repeat (6) @(posedge ring_clk);
+    if (!irq) fail("irq is 0 with band_closed set and enabled");
+
+    // Clear band_closed
+    ring_write(REG_STATUS, 32'h1 << STATUS_BAND_CLOSED);
+    ring_expect(REG_STATUS, 32'h7F, 32'h0, "STATUS after a write of 1 to bit 6");
+    repeat (6) @(posedge ring_clk);
+    if (irq) fail("irq stays 1 after STATUS.band_closed was cleared");
+
+    // Time the band close by irq with band_closed enabled alone
+    expect_image(white_note);
+    time_image(note_first[white_note], note_last[white_note], cycles);
+    wait_output(100000, 200);
+    $display("%0t ns: band_closed: irq rises %0.1f cycles after the first word of the white image", $realtime, cycles);
+    ring_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Put the request edges half a clk period after a clk edge
+    @(posedge in_clk);
+    offset_ns = $realtime - clk_rise_time;
+    sweep_origin = clk_period / 2.0 - offset_ns;
+    if (sweep_origin < 0.0) sweep_origin += clk_period;
+
+    // Search the last clear that both events survive. irq rises at most a few ring_clk periods
+    // after the band close, so the bounds lie 40 cycles before and 8 after that rise.
+    $display("%0t ns: band_closed: clears swept over the image end", $realtime);
+    low = int'(cycles) - 40;
+    high = int'(cycles) + 8;
+    clear_trial(low, set);
+    if (!set) fail($sformatf("a clear at offset %0d already comes after the image end", low));
+    clear_trial(high, set);
+    if (set) fail($sformatf("a clear at offset %0d still comes before the image end", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      clear_trial(middle, set);
+      if (set) low = middle;
+      else high = middle;
+    end
+    $display("%0t ns: band_closed: both events survive a clear at offset %0d and neither one at offset %0d",
+             $realtime, low, high);
+
+    // A chip reset returns band_closed and IRQ_ENABLE[6] to 0
+    $display("%0t ns: band_closed: chip reset", $realtime);
+    expect_image(white_note);
+    send_image(white_note);
+    wait_output(100000, 200);
+    ring_write(REG_STATUS, 32'h1 << STATUS_IMAGE_DONE);
+    ring_write(REG_IRQ_ENABLE, 32'h7F);
+    ring_expect(REG_STATUS, 32'h7F, 32'h1 << STATUS_BAND_CLOSED, "STATUS before the chip reset");
+    repeat (6) @(posedge ring_clk);
+    if (!irq) fail("irq is 0 with band_closed set and enabled before the chip reset");
+    recovery_segment = -1;
+    chip_reset(CHIP_RESET_NS);
+    check_alive("the chip reset");
+    ring_expect(REG_STATUS, 32'h7F, 32'h0, "STATUS after the chip reset");
+    ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the chip reset");
+    if (irq) fail("irq is 1 after the chip reset");
+
+    // A core reset returns band_closed and IRQ_ENABLE[6] to 0 and keeps the other bits
+    $display("%0t ns: band_closed: core reset", $realtime);
+    ring_write(REG_IRQ_ENABLE, 32'h7F);
+    expect_image(white_note);
+    send_image(white_note);
+    wait_output(100000, 200);
+    ring_expect(REG_STATUS, 32'h7F, END_BITS, "STATUS before the core reset");
+    soft_reset(CONTROL_CORE_RESET);
+    check_alive("the core reset");
+    ring_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0, "COUNT after the core reset");
+    check_register(REG_STATUS, 32'h7F, 32'h1 << STATUS_IMAGE_DONE, "STATUS after the core reset");
+    check_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after the core reset");
+    check_irq(1'b1, "with image_done set and enabled after the core reset");
+    ring_write(REG_STATUS, 32'h1 << STATUS_IMAGE_DONE);
+    check_irq(1'b0, "after the core reset and a clear of STATUS.image_done");
+
+    // Set band_closed and its enable again for BIST
+    $display("%0t ns: band_closed: BIST", $realtime);
+    ring_write(REG_IRQ_ENABLE, 32'h7F);
+    expect_image(white_note);
+    send_image(white_note);
+    wait_output(100000, 200);
+    ring_expect(REG_STATUS, 32'h7F, END_BITS, "STATUS before BIST");
+    ring_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7F, "IRQ_ENABLE before BIST");
+
+    // Run BIST, which holds the core in reset and sends 0xFFFF at its end
+    u_out.strict = 0;
+    u_out.reset_possible = 1;
+    u_out.expect_sync = 1;
+    u_out.strict_after_sync = 1;
+    ring_write(REG_BIST, 32'h1);
+    ring_expect(REG_BIST, 32'h7, 32'h1, "BIST running");
+    limit = clk_cycles() + 40000;
+    while (!bist_done) begin
+      poll();
+      if (clk_cycles() > limit) fail("bist_done never rose");
+    end
+    if (bist_fail) fail("bist_fail on good memories");
+    check_alive("BIST");
+    u_out.reset_possible = 0;
+
+    // BIST returns both to 0 as well
+    ring_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0, "COUNT after BIST");
+    check_register(REG_STATUS, 32'h7F, (32'h1 << STATUS_IMAGE_DONE) | (32'h1 << STATUS_BIST_DONE), "STATUS after BIST");
+    check_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after BIST");
+    check_irq(1'b1, "with image_done and bist_done set and enabled after BIST");
+    ring_write(REG_STATUS, (32'h1 << STATUS_IMAGE_DONE) | (32'h1 << STATUS_BIST_DONE));
+    check_irq(1'b0, "after BIST and a clear of STATUS.image_done and bist_done");
+  endtask
+
   initial begin
     real period;
     $timeformat(-9, 1, "", 0);
@@ -2092,6 +2325,7 @@
       "ring":      run_ring();
       "stalls":    run_stalls();
       "fill":      run_fill();
+      "band_closed": run_band_closed();
       default: begin
         clocks_configured = 1;
         fail({"unknown test ", test_name});
