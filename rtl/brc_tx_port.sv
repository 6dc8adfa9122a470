// Output port and out_clk divider

module brc_tx_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        core_block,

  // Word stream from the merge
  input  logic        word_valid,
  input  logic [15:0] word_data,
  output logic        word_ready,

  // Output pads
  output logic        out_clk,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready
);

  logic        divider_run;
  logic        divider;
  logic        rise;
  logic        staged_valid;
  logic [15:0] staged_data;
  logic        take;

  // Bring the chip reset onto clk edges
  // The divider has no asynchronous clear, so a reset can never cut the
  // high phase of out_clk. Its clear is the chip reset sampled by clk.
  brc_sync #(
    .WIDTH(1)
  ) u_divider_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (divider_run)
  );

  // Divide clk by two
  always_ff @(posedge clk) begin
    if (!divider_run) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  brc_clock_buffer u_out_clk_buffer (
    .clk_in (divider),
    .clk_out(out_clk)
  );

  // Mark the clk edge that raises out_clk
  assign rise = !divider && divider_run;

  // Stage one word from the merge
  assign word_ready = !staged_valid;
  assign take       = rise && !core_block && staged_valid && (!out_valid || out_ready);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_valid <= 1'b0;
      staged_data  <= '0;
    end else if (word_valid && word_ready) begin
      staged_valid <= 1'b1;
      staged_data  <= word_data;
    end else if (take) begin
      staged_valid <= 1'b0;
    end
  end

  // Drive the port on rising out_clk edges only
  // The core block, a clk register set one cycle ahead of a soft core reset,
  // drops out_valid on the next rising edge instead of the reset clearing it
  // at once, so the receiver never sees it change between edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (rise) begin
      if (core_block) begin
        out_valid <= 1'b0;
      end else if (take) begin
        out_valid <= 1'b1;
        out_data  <= staged_data;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
