// Gray-pointer asynchronous FIFO

module brc_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [AW:0]      wr_level,
  output logic             wr_alive,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_alive
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic             both_rst_n;
  logic [AW:0]      wr_bin;
  logic [AW:0]      wr_gray;
  logic [AW:0]      rd_bin;
  logic [AW:0]      rd_gray;
  logic [AW:0]      rd_gray_at_wr;
  logic [AW:0]      wr_gray_at_rd;
  logic [AW:0]      rd_bin_at_wr;
  logic [AW:0]      wr_bin_next;
  logic [AW:0]      rd_bin_next;

  function automatic logic [AW:0] gray_to_bin(input logic [AW:0] gray);
    logic [AW:0] bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // Either reset holds both sides clear until both have left reset.
  // The combined reset only clears the two release stages below, and every
  // other flip-flop is cleared synchronously while its side is not alive.
  assign both_rst_n = wr_rst_n & rd_rst_n;

  brc_sync #(.WIDTH(1)) wr_release (
    .clk(wr_clk),
    .rst_n(both_rst_n),
    .d(1'b1),
    .q(wr_alive)
  );

  brc_sync #(.WIDTH(1)) rd_release (
    .clk(rd_clk),
    .rst_n(both_rst_n),
    .d(1'b1),
    .q(rd_alive)
  );

  // Write pointer
  assign wr_bin_next = wr_bin + (AW + 1)'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!wr_alive) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Store the word
  always_ff @(posedge wr_clk) begin
    if (wr_en && wr_alive) begin
      storage[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  // Bring the read pointer over
  brc_sync #(.WIDTH(AW + 1)) rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  assign rd_bin_at_wr = gray_to_bin(rd_gray_at_wr);
  assign wr_level = wr_bin - rd_bin_at_wr;

  // Read pointer
  assign rd_bin_next = rd_bin + (AW + 1)'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!rd_alive) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Bring the write pointer over
  brc_sync #(.WIDTH(AW + 1)) wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // A word is seen two read edges after its pointer moved, so the storage
  // entry has long settled when the read side selects it
  assign rd_valid = rd_alive && (rd_gray != wr_gray_at_rd);
  assign rd_data = storage[rd_bin[AW-1:0]];

endmodule
