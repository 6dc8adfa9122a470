// Reset synchronizer

module brc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_q;
  logic second_q;

  // Assert at once, release after two edges
  sg13g2_dfrbp_1 stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESET_B(rst_in_n),
    .Q(first_q),
    .Q_N()
  );

  sg13g2_dfrbp_1 stage2 (
    .CLK(clk),
    .D(first_q),
    .RESET_B(rst_in_n),
    .Q(second_q),
    .Q_N()
  );

  // Bypass the stages in test mode, because a shifted 0 in stage2 would reset the whole domain
  sg13g2_mux2_2 bypass (
    .A0(second_q),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_out_n)
  );

endmodule
