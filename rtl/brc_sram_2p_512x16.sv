// Context state SRAM, two ports, 512 x 16

module brc_sram_2p_512x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        block,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  input  logic [15:0] a_bm,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,
  input  logic [15:0] b_bm,
  output logic [15:0] b_dout,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [15:0] a_bist_din,
  input  logic [15:0] a_bist_bm,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [15:0] b_bist_din,
  input  logic [15:0] b_bist_bm
);

  logic a_men_pin;
  logic a_bist_men_pin;
  logic a_bist_en_last;
  logic a_clock_enable;
  logic a_clk;
  logic b_men_pin;
  logic b_bist_men_pin;
  logic b_bist_en_last;
  logic b_clock_enable;
  logic b_clk;

  // Hold every enable low in test mode so that scan shifting never writes the array
  assign a_men_pin = a_men & ~block & ~test_mode;
  assign a_bist_men_pin = a_bist_men & ~test_mode;
  assign b_men_pin = b_men & ~block & ~test_mode;
  assign b_bist_men_pin = b_bist_men & ~test_mode;

  // Run each port clock for every access and until the edge after BIST_EN falls
  always_ff @(posedge clk) begin
    a_bist_en_last <= a_bist_en;
    b_bist_en_last <= b_bist_en;
  end

  assign a_clock_enable = a_men_pin | a_bist_en | a_bist_en_last;
  assign b_clock_enable = b_men_pin | b_bist_en | b_bist_en_last;

  brc_clock_gate a_clock_gate (
    .clk(clk),
    .enable(a_clock_enable),
    .test_mode(test_mode),
    .gated_clk(a_clk)
  );

  brc_clock_gate b_clock_gate (
    .clk(clk),
    .enable(b_clock_enable),
    .test_mode(test_mode),
    .gated_clk(b_clk)
  );

  // Drive both clock pins of a port from one gate so that the internal BIST clock switch cannot glitch
  RM_IHPSG13_2P_512x16_c2_bm_bist macro (
    .A_CLK(a_clk),
    .A_MEN(a_men_pin),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(a_bist_en),
    .A_BIST_MEN(a_bist_men_pin),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(b_clk),
    .B_MEN(b_men_pin),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(b_bist_en),
    .B_BIST_MEN(b_bist_men_pin),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(b_bist_bm)
  );

  // Check the datasheet rule for switching BIST_EN on each port, which the kit model does not check
  a_bist_en_switch: assert property (
    @(posedge clk) !$changed(a_bist_en) || (!(a_men_pin | a_bist_men_pin) && !$past(a_men_pin | a_bist_men_pin))
  ) else $error("brc_sram_2p_512x16: port A BIST_EN changed next to an enabled cycle");

  b_bist_en_switch: assert property (
    @(posedge clk) !$changed(b_bist_en) || (!(b_men_pin | b_bist_men_pin) && !$past(b_men_pin | b_bist_men_pin))
  ) else $error("brc_sram_2p_512x16: port B BIST_EN changed next to an enabled cycle");

  // Check that MEN comes only with a read or a write of an unblocked unit
  a_men_access: assert property (
    @(posedge clk) !a_men_pin || ((a_ren || a_wen) && !block && !test_mode)
  ) else $error("brc_sram_2p_512x16: port A MEN without a read or write, or while blocked");

  b_men_access: assert property (
    @(posedge clk) !b_men_pin || ((b_ren || b_wen) && !block && !test_mode)
  ) else $error("brc_sram_2p_512x16: port B MEN without a read or write, or while blocked");

  // Check that each port clock ticks only for an access or in the BIST_EN window
  // The terms are sampled before the gated edge, so they are the values that the gate latched.
  a_clock_open: assert property (
    @(posedge a_clk) a_men_pin || a_bist_en || a_bist_en_last || test_mode
  ) else $error("brc_sram_2p_512x16: port A clock edge without an access or BIST_EN");

  b_clock_open: assert property (
    @(posedge b_clk) b_men_pin || b_bist_en || b_bist_en_last || test_mode
  ) else $error("brc_sram_2p_512x16: port B clock edge without an access or BIST_EN");

endmodule
