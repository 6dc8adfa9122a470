// Two-stage synchronizer

module brc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Instantiate kit flip-flops so that both stages keep their names through synthesis
  for (genvar i = 0; i < WIDTH; i++) begin : bit_sync
    logic first_q;

    sg13g2_dfrbp_1 stage1 (
      .CLK(clk),
      .D(d[i]),
      .RESET_B(rst_n),
      .Q(first_q),
      .Q_N()
    );

    sg13g2_dfrbp_1 stage2 (
      .CLK(clk),
      .D(first_q),
      .RESET_B(rst_n),
      .Q(q[i]),
      .Q_N()
    );
  end

endmodule
