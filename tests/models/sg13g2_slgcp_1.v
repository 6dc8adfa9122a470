// Clock gate cell model

module sg13g2_slgcp_1 (GATE, CLK, SCE, GCLK);
  input GATE;
  input CLK;
  input SCE;
  output GCLK;

  reg enable_latched;

  // Follow the Liberty statetable by hand, because read_liberty leaves clock gates out
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;
endmodule
