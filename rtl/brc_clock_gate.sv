// Clock gate cell

module brc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Keep the kit's latch-based gate so that the flow can find and time it
  sg13g2_slgcp_1 gate_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
