// Input port

module brc_rx_port (
  // Host side
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        word_valid,
  output logic [15:0] word_data,
  input  logic        word_ready
);

  localparam int DEPTH = 16;

  logic        capture_valid;
  logic [15:0] capture_data;
  logic        accept;
  logic [4:0]  wr_level;
  logic        wr_alive;
  logic [5:0]  committed;
  logic        ready_both_rst_n;
  logic        fifo_valid;
  logic [15:0] fifo_data;
  logic        fifo_pop;
  logic        rd_alive;

  assign accept = in_valid & in_ready;

  // Register the pads
  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= accept & wr_alive;
      capture_data <= in_data;
    end
  end

  // Count the FIFO words plus the ones still on their way in
  assign committed = 6'(wr_level) + 6'(capture_valid) + 6'(accept);

  // Drop in_ready at once when either side enters reset. It comes back on an
  // in_clk edge, two edges after both sides have left reset, so its release
  // never races the clock.
  assign ready_both_rst_n = in_rst_n & rst_n;

  always_ff @(posedge in_clk or negedge ready_both_rst_n) begin
    if (!ready_both_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= wr_alive && (committed < 6'(DEPTH));
    end
  end

  brc_async_fifo #(
    .WIDTH(16),
    .DEPTH(DEPTH)
  ) fifo (
    .wr_clk(in_clk),
    .wr_rst_n(in_rst_n),
    .wr_en(capture_valid),
    .wr_data(capture_data),
    .wr_level(wr_level),
    .wr_alive(wr_alive),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_en(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_alive(rd_alive)
  );

  // Output register
  assign fifo_pop = fifo_valid && (!word_valid || word_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
    end else if (!rd_alive) begin
      word_valid <= 1'b0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
      word_data <= fifo_data;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

endmodule
