// Band buffer SRAM, 1024 x 64

module brc_sram_1p_1024x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        block,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic men_pin;
  logic bist_men_pin;
  logic bist_en_last;
  logic clock_enable;
  logic macro_clk;

  // Hold both enables low in test mode so that scan shifting never writes the array
  assign men_pin = men & ~block & ~test_mode;
  assign bist_men_pin = bist_men & ~test_mode;

  // Run the clock for every access and until the edge after BIST_EN falls
  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
  end

  assign clock_enable = men_pin | bist_en | bist_en_last;

  brc_clock_gate clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_mode(test_mode),
    .gated_clk(macro_clk)
  );

  // Drive both clock pins from one gate so that the internal BIST clock switch cannot glitch
  RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
    .A_CLK(macro_clk),
    .A_MEN(men_pin),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men_pin),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // Check the datasheet rule for switching BIST_EN, which the kit model does not check
  bist_en_switch: assert property (
    @(posedge clk) !$changed(bist_en) || (!(men_pin | bist_men_pin) && !$past(men_pin | bist_men_pin))
  ) else $error("brc_sram_1p_1024x64: BIST_EN changed next to an enabled cycle");

  // Check that MEN comes only with a read or a write of an unblocked unit
  men_access: assert property (
    @(posedge clk) !men_pin || ((ren || wen) && !block && !test_mode)
  ) else $error("brc_sram_1p_1024x64: MEN without a read or write, or while blocked");

  // Check that the macro clock ticks only for an access or in the BIST_EN window
  // The terms are sampled before the gated edge, so they are the values that the gate latched.
  clock_open: assert property (
    @(posedge macro_clk) men_pin || bist_en || bist_en_last || test_mode
  ) else $error("brc_sram_1p_1024x64: macro clock edge without an access or BIST_EN");

endmodule
