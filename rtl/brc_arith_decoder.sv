// QM arithmetic decoder

module brc_arith_decoder
  import brc_qm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Control
  input  logic       start,
  input  logic       enable,
  input  logic       decide,
  output logic       primed,
  output logic       ready_next,
  output logic       stalled,

  // Decision
  input  logic [7:0] state_in,
  output logic       pixel,
  output logic [7:0] state_out,
  output logic       state_write,

  // Stripe bytes
  input  logic [1:0] byte_count,
  input  logic [7:0] byte_first,
  input  logic [7:0] byte_second,
  output logic [1:0] byte_take
);

  // The code register is split into the 16 bits compared with A and a
  // window of up to 24 fetched bits below them
  logic [16:0] interval;
  logic [15:0] code_high;
  logic [23:0] code_window;
  logic [4:0]  window_bits;
  logic [16:0] margin;
  logic        normal;
  logic        starved;

  logic [4:0]  shift;
  logic        shift_now;
  logic [39:0] code_shifted;
  logic [16:0] interval_shifted;
  logic [1:0]  want;
  logic [23:0] fetched;

  logic [6:0]  index;
  logic        mps;
  logic [15:0] lsz;
  logic [16:0] interval_less;
  logic        in_mps_range;
  logic        exchange;
  logic        lps_symbol;

  // Count the renormalization shift. Before the first decision the whole
  // first two bytes move into the compared half.
  always_comb begin
    shift = 5'd16;
    if (primed) begin
      shift = 5'd0;
      for (int i = 0; i < 16; i++) begin
        if (interval[i]) begin
          shift = 5'(15 - i);
        end
      end
    end
  end

  // A pending renormalization tries to shift and, if the window is short,
  // takes bytes in the next cycle instead. Keeping the two apart keeps the
  // shift count off the byte handshake to the parser. The shift also waits
  // for one bit beyond the compared half, as the T.82 decoder fetches its
  // next byte as soon as the last one is used up, so that a cut stream stops
  // on the same symbol.
  assign shift_now = !normal && !decide && !starved && (window_bits > shift);
  assign code_shifted = {code_high, code_window} << shift;
  assign interval_shifted = primed ? (interval << shift) : interval;

  assign ready_next = normal || shift_now;
  assign stalled = !normal && !shift_now;

  // Take bytes while the window has room
  always_comb begin
    want = 2'd0;
    if (enable && (normal || decide || starved)) begin
      if (window_bits <= 5'd8) begin
        want = 2'd2;
      end else if (window_bits <= 5'd16) begin
        want = 2'd1;
      end
    end
    byte_take = (want < byte_count) ? want : byte_count;
  end

  assign fetched = (byte_take == 2'd2) ? ({byte_first, byte_second, 8'h00} >> window_bits)
                                       : ({byte_first, 16'h0000} >> window_bits);

  // Decide one symbol
  assign index = state_in[6:0];
  assign mps = state_in[7];
  assign lsz = qm_lsz(index);
  assign interval_less = interval - {1'b0, lsz};

  // The compare C < A - LSZ is done as LSZ < A - C, with A - C kept from
  // the renormalization cycle, so that only the table lookup and one compare
  // lie between the state register and the next SRAM address. The LPS
  // update C - (A - LSZ) is LSZ - (A - C) for the same reason.
  assign in_mps_range = {1'b0, lsz} < margin;
  assign exchange = interval < {lsz, 1'b0};
  assign lps_symbol = (in_mps_range == exchange);
  assign pixel = mps ^ lps_symbol;
  assign state_write = !in_mps_range || !interval_less[16] && !interval_less[15];
  assign state_out = lps_symbol ? {mps ^ qm_switch(index), qm_nlps(index)} : {mps, qm_nmps(index)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 17'h10000;
      code_high <= '0;
      code_window <= '0;
      window_bits <= '0;
      margin <= '0;
      normal <= 1'b0;
      primed <= 1'b0;
      starved <= 1'b0;
    end else if (start) begin
      interval <= 17'h10000;
      code_high <= '0;
      code_window <= '0;
      window_bits <= '0;
      normal <= 1'b0;
      primed <= 1'b0;
      starved <= 1'b0;
    end else begin
      starved <= !normal && !decide && !starved && !shift_now;

      // Renormalize
      if (shift_now) begin
        interval <= interval_shifted;
        code_high <= code_shifted[39:24];
        code_window <= code_shifted[23:0];
        window_bits <= window_bits - shift;
        margin <= interval_shifted - {1'b0, code_shifted[39:24]};
        normal <= 1'b1;
        primed <= 1'b1;
      end else if (byte_take != 2'd0) begin
        code_window <= code_window | fetched;
        window_bits <= window_bits + 5'({byte_take, 3'b000});
      end

      // Apply the decision
      if (decide) begin
        normal <= 1'b0;
        if (in_mps_range) begin
          interval <= interval_less;
        end else begin
          interval <= {1'b0, lsz};
          code_high <= 16'({1'b0, lsz} - margin);
        end
      end
    end
  end

endmodule
