// Reset controller

module brc_reset_ctrl (
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk,
  input  logic in_clk,
  input  logic ring_clk,
  input  logic core_soft,
  input  logic in_soft,
  input  logic bist_hold,
  output logic chip_rst_n,
  output logic core_rst_n,
  output logic in_rst_n,
  output logic in_clk_rst_n,
  output logic ring_rst_n,
  output logic core_block,
  output logic in_block,
  output logic datapath_clock_on
);

  logic core_request;
  logic core_pending;
  logic core_hold;
  logic core_async_n;
  logic in_request;
  logic in_pending;
  logic in_hold;
  logic in_async_n;

  // Synchronize the chip reset
  // rst_n must stay low for two clk edges with clk running, because the out_clk divider and the BIST_EN registers clear on an edge.
  brc_reset_sync chip_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(chip_rst_n)
  );

  brc_reset_sync ring_sync (
    .clk(ring_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  // Collect the soft terms
  assign core_request = core_soft | bist_hold;
  assign in_request = core_soft | in_soft | bist_hold;

  // Block one cycle ahead of the reset and until one cycle after its release
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      core_pending <= 1'b0;
      core_hold <= 1'b0;
      core_block <= 1'b1;
    end else begin
      core_pending <= core_request;
      core_hold <= core_pending;
      core_block <= core_request | core_pending | core_hold | ~core_rst_n;
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      in_pending <= 1'b0;
      in_hold <= 1'b0;
      in_block <= 1'b1;
    end else begin
      in_pending <= in_request;
      in_hold <= in_pending;
      in_block <= in_request | in_pending | in_hold | ~in_rst_n;
    end
  end

  // Mask the hold registers in test mode, since shifting a chain loads them with scan data
  assign core_async_n = rst_n & ~(core_hold & ~test_mode);
  assign in_async_n = rst_n & ~(in_hold & ~test_mode);

  // Synchronize the core and input-path resets
  brc_reset_sync core_sync (
    .clk(clk),
    .rst_in_n(core_async_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  brc_reset_sync in_sync (
    .clk(clk),
    .rst_in_n(in_async_n),
    .test_mode(test_mode),
    .rst_out_n(in_rst_n)
  );

  // Stop the datapath clock while BIST holds the core and input path in reset
  // The gate closes only once both resets are asserted, and opens again on the
  // edge after bist_hold drops, two edges before the core reset is released.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      datapath_clock_on <= 1'b1;
    end else begin
      datapath_clock_on <= ~(bist_hold & ~core_rst_n & ~in_rst_n);
    end
  end

  // Chain the in_clk side behind the clk side so that it always leaves reset last
  brc_reset_sync in_clk_sync (
    .clk(in_clk),
    .rst_in_n(in_rst_n),
    .test_mode(test_mode),
    .rst_out_n(in_clk_rst_n)
  );

  // Check that the SRAM block covers the core reset
  core_block_in_reset: assert property (
    @(posedge clk) disable iff (!chip_rst_n || test_mode) core_rst_n || core_block
  ) else $error("brc_reset_ctrl: core reset asserted without core_block");

  // Check when the datapath clock gate closes and opens
  datapath_clock_close: assert property (
    @(posedge clk) disable iff (!chip_rst_n || test_mode)
    !$fell(datapath_clock_on) || $past(bist_hold && !core_rst_n && !in_rst_n)
  ) else $error("brc_reset_ctrl: datapath clock gate closed before both resets asserted");

  datapath_clock_reopen: assert property (
    @(posedge clk) disable iff (!chip_rst_n || test_mode) $past(bist_hold) || datapath_clock_on
  ) else $error("brc_reset_ctrl: datapath clock gate closed after the BIST hold dropped");

  datapath_clock_running: assert property (
    @(posedge clk) disable iff (!chip_rst_n || test_mode) !$past(core_rst_n) || datapath_clock_on
  ) else $error("brc_reset_ctrl: datapath clock gate closed in a cycle that began out of core reset");

endmodule
