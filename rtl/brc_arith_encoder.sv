// Arithmetic encoder core

module brc_arith_encoder #(
  parameter int SYMBOL_LEAD = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  input  logic        sym_flush,
  input  logic [7:0]  sym_state,
  input  logic        sym_pix,
  output logic [7:0]  sym_next_state,
  output logic        sym_ready,

  output logic        enc_valid,
  output logic [15:0] enc_data,
  output logic        enc_last,
  input  logic        enc_ready,

  output logic        idle
);

  import brc_qm_pkg::*;

  localparam int EVENT_DEPTH = 16;
  localparam int EVENT_BITS  = 10;
  localparam int WORD_DEPTH  = 4;

  // Output word FIFO
  logic [16:0] word_mem [WORD_DEPTH];
  logic [1:0]  word_wr;
  logic [1:0]  word_rd;
  logic [2:0]  word_count;
  logic        word_pop;

  // Interval register and its renormalization
  logic [16:0] interval;
  logic [6:0]  index;
  logic        mps;
  logic [15:0] lsz;
  logic [16:0] reduced;
  logic        below_twice;
  logic        below_half;
  logic        lps;
  logic        exchange;
  logic        renorm;
  logic [15:0] code_add;
  logic [15:0] renormed;
  logic [3:0]  shift;
  logic [15:0] lsz_renormed;
  logic [3:0]  lsz_shift;

  assign index = sym_state[6:0];
  assign mps = sym_state[7];
  assign lsz = qm_lsz(index);
  assign lps = sym_pix != mps;

  // Compare in parallel with the subtraction to keep the interval loop short
  assign reduced = interval - {1'b0, lsz};
  assign below_twice = interval < {lsz, 1'b0};
  assign below_half = interval < {1'b0, lsz} + 17'h08000;
  assign exchange = lps ? !below_twice : below_twice;
  assign renorm = lps || below_half;

  // Form the next state byte
  // The caller writes this back and may use it for the very next symbol, so it
  // stays combinational.
  always_comb begin
    sym_next_state = sym_state;
    if (lps) begin
      sym_next_state = {mps ^ qm_switch(index), qm_nlps(index)};
    end else if (renorm) begin
      sym_next_state = {mps, qm_nmps(index)};
    end
  end

  // Normalize LSZ straight from the state index
  always_comb begin
    lsz_shift = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (lsz[k]) begin
        lsz_shift = 4'(15 - k);
      end
    end
    lsz_renormed = lsz << lsz_shift;
  end

  // Renormalize the kept interval
  // A is at least 0x8000 and LSZ at most 0x5B12, so A - LSZ needs one or two shifts.
  always_comb begin
    code_add = exchange ? reduced[15:0] : 16'd0;
    if (exchange) begin
      renormed = lsz_renormed;
      shift = lsz_shift;
    end else if (reduced[14]) begin
      renormed = {reduced[14:0], 1'b0};
      shift = 4'd1;
    end else begin
      renormed = {reduced[13:0], 2'b00};
      shift = 4'd2;
    end
  end

  // Pass each renormalizing symbol to the code register
  logic        code_valid;
  logic        code_flush;
  logic [16:0] code_value;
  logic [3:0]  code_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 17'h10000;
      code_valid <= 1'b0;
      code_flush <= 1'b0;
      code_value <= 17'd0;
      code_shift <= 4'd0;
    end else begin
      code_valid <= 1'b0;
      code_flush <= 1'b0;
      if (sym_valid && sym_flush) begin
        code_valid <= 1'b1;
        code_flush <= 1'b1;
        code_value <= interval;
        interval <= 17'h10000;
      end else if (sym_valid && renorm) begin
        code_valid <= 1'b1;
        code_value <= {1'b0, code_add};
        code_shift <= shift;
        interval <= {1'b0, renormed};
      end else if (sym_valid) begin
        interval <= reduced;
      end
    end
  end

  // Code register with up to two byte outputs a symbol
  logic [27:0] code;
  logic [3:0]  count;
  logic [27:0] sum;
  logic [27:0] first_shifted;
  logic [18:0] first_rest;
  logic [3:0]  after_first;
  logic [26:0] second_shifted;
  logic [27:0] next_code;
  logic [3:0]  next_count;
  logic        first_out;
  logic        second_out;
  logic [8:0]  first_byte;
  logic [8:0]  second_byte;

  assign sum = code + {11'd0, code_value};

  always_comb begin
    first_shifted = sum << count;
    first_rest = first_shifted[18:0];
    after_first = code_shift - count;
    second_shifted = {8'd0, first_rest} << 8;
    first_out = code_shift >= count;
    second_out = first_out && after_first >= 4'd8;
    first_byte = first_shifted[27:19];
    second_byte = {1'b0, second_shifted[26:19]};
    next_code = sum << code_shift;
    next_count = count - code_shift;
    if (second_out) begin
      next_code = {9'd0, second_shifted[18:0]} << (after_first - 4'd8);
      next_count = 4'd8 - (after_first - 4'd8);
    end else if (first_out) begin
      next_code = {9'd0, first_rest} << after_first;
      next_count = 4'd8 - after_first;
    end
  end

  // Final code value for FLUSH
  logic [31:0] flush_top;
  logic [31:0] flush_base;
  logic [20:0] flush_code;

  always_comb begin
    flush_top = ({15'd0, code_value} - 32'd1 + {4'd0, code}) & 32'hFFFF0000;
    flush_base = flush_top < {4'd0, code} ? flush_top + 32'h8000 : flush_top;
    flush_code = 21'((flush_base << count) >> 11);
  end

  // Event FIFO between code register and byte emitter
  // An event is a BYTEOUT value in bits 8:0, or with bit 9 set a FLUSH whose
  // carry flag and final bytes wait in their own register.
  logic [EVENT_BITS-1:0] event_mem [EVENT_DEPTH];
  logic [3:0]  event_wr;
  logic [3:0]  event_rd;
  logic [4:0]  event_count;
  logic [1:0]  event_push;
  logic [EVENT_BITS-1:0] event_first;
  logic [EVENT_BITS-1:0] event_second;
  logic        event_pop;
  logic [EVENT_BITS-1:0] event_head;

  always_comb begin
    event_push = 2'd0;
    event_first = {1'b0, first_byte};
    event_second = {1'b0, second_byte};
    if (code_valid && code_flush) begin
      event_push = 2'd1;
      event_first = {1'b1, 9'd0};
    end else if (code_valid) begin
      event_push = {1'b0, first_out} + {1'b0, second_out};
    end
  end

  assign event_head = event_mem[event_rd];

  logic        final_carry;
  logic [7:0]  final_high;
  logic [7:0]  final_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= 28'd0;
      count <= 4'd11;
      event_wr <= 4'd0;
      final_carry <= 1'b0;
      final_high <= 8'd0;
      final_low <= 8'd0;
    end else begin
      if (code_valid && code_flush) begin
        code <= 28'd0;
        count <= 4'd11;
        final_carry <= |flush_code[20:16];
        final_high <= flush_code[15:8];
        final_low <= flush_code[7:0];
      end else if (code_valid) begin
        code <= next_code;
        count <= next_count;
      end
      event_wr <= event_wr + {2'd0, event_push};
    end
  end

  always_ff @(posedge clk) begin
    if (event_push != 2'd0) begin
      event_mem[event_wr] <= event_first;
    end
    if (event_push == 2'd2) begin
      event_mem[event_wr + 4'd1] <= event_second;
    end
  end

  // Hold new symbols while the event FIFO could still overflow
  // The caller decides on sym_ready SYMBOL_LEAD cycles before the symbol arrives,
  // so room is kept for two events from each symbol already on its way.
  assign sym_ready = {1'b0, event_count} + (code_valid ? 6'd2 : 6'd0) + 6'(2 * (SYMBOL_LEAD + 1)) <= 6'(EVENT_DEPTH);

  // Byte emitter
  typedef enum logic [2:0] {
    EMIT_EVENT,
    EMIT_FILL,
    EMIT_FINAL_HIGH,
    EMIT_FINAL_LOW,
    EMIT_MARKER,
    EMIT_END
  } emit_mode_t;

  emit_mode_t  mode;
  logic [7:0]  buffer;
  logic        buffer_valid;
  logic [19:0] stack;
  logic [7:0]  fill;
  logic        flushing;
  logic        emit_enable;
  logic        byte_valid;
  logic        byte_raw;
  logic [7:0]  byte_value;
  logic        byte_end;

  assign emit_enable = word_count < 3'(WORD_DEPTH);
  assign event_pop = emit_enable && mode == EMIT_EVENT && event_count != 5'd0;

  // Choose the byte of this cycle
  always_comb begin
    byte_valid = 1'b0;
    byte_raw = 1'b0;
    byte_value = 8'd0;
    byte_end = 1'b0;
    case (mode)
      EMIT_EVENT: begin
        if (event_pop && buffer_valid) begin
          if (event_head[9]) begin
            byte_valid = 1'b1;
            byte_value = final_carry ? buffer + 8'd1 : buffer;
          end else if (event_head[8:0] != 9'h0FF) begin
            byte_valid = 1'b1;
            byte_value = event_head[8] ? buffer + 8'd1 : buffer;
          end
        end
      end
      EMIT_FILL: begin
        byte_valid = emit_enable;
        byte_value = fill;
      end
      EMIT_FINAL_HIGH: begin
        byte_valid = emit_enable;
        byte_value = final_high;
      end
      EMIT_FINAL_LOW: begin
        byte_valid = emit_enable;
        byte_value = final_low;
      end
      EMIT_MARKER: begin
        byte_valid = emit_enable;
        byte_raw = 1'b1;
        byte_value = 8'hFF;
      end
      EMIT_END: begin
        byte_valid = emit_enable;
        byte_raw = 1'b1;
        byte_value = 8'h02;
        byte_end = 1'b1;
      end
      default: begin
        byte_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= EMIT_EVENT;
      buffer <= 8'd0;
      buffer_valid <= 1'b0;
      stack <= 20'd0;
      fill <= 8'd0;
      flushing <= 1'b0;
      event_rd <= 4'd0;
    end else begin
      if (event_pop) begin
        event_rd <= event_rd + 4'd1;
      end
      case (mode)
        EMIT_EVENT: begin
          if (event_pop && event_head[9]) begin
            fill <= final_carry ? 8'h00 : 8'hFF;
            flushing <= 1'b1;
            buffer_valid <= 1'b0;
            mode <= emit_mode_t'(stack != 20'd0 ? EMIT_FILL : EMIT_FINAL_HIGH);
          end else if (event_pop && event_head[8:0] == 9'h0FF) begin
            stack <= stack + 20'd1;
          end else if (event_pop) begin
            fill <= event_head[8] ? 8'h00 : 8'hFF;
            buffer <= event_head[7:0];
            buffer_valid <= 1'b1;
            if (stack != 20'd0) begin
              mode <= EMIT_FILL;
            end
          end
        end
        EMIT_FILL: begin
          if (emit_enable) begin
            stack <= stack - 20'd1;
            if (stack == 20'd1) begin
              mode <= emit_mode_t'(flushing ? EMIT_FINAL_HIGH : EMIT_EVENT);
            end
          end
        end
        EMIT_FINAL_HIGH: begin
          if (emit_enable) begin
            mode <= EMIT_FINAL_LOW;
          end
        end
        EMIT_FINAL_LOW: begin
          if (emit_enable) begin
            mode <= EMIT_MARKER;
          end
        end
        EMIT_MARKER: begin
          if (emit_enable) begin
            mode <= EMIT_END;
          end
        end
        EMIT_END: begin
          if (emit_enable) begin
            flushing <= 1'b0;
            mode <= EMIT_EVENT;
          end
        end
        default: begin
          mode <= EMIT_EVENT;
        end
      endcase
    end
  end

  // Event FIFO occupancy
  logic flush_queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= 5'd0;
      flush_queued <= 1'b0;
    end else begin
      event_count <= event_count + {3'd0, event_push} - {4'd0, event_pop};
      if (code_valid && code_flush) begin
        flush_queued <= 1'b1;
      end else if (event_pop && event_head[9]) begin
        flush_queued <= 1'b0;
      end
    end
  end

  // Check the room rule and that one band ends before the next flush
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, event_count} + {4'd0, event_push} <= 6'(EVENT_DEPTH));
      assert (!(code_valid && code_flush && (flushing || flush_queued)));
    end
  end

  // Pack stuffed bytes into words
  logic        pending_valid;
  logic [7:0]  pending;
  logic        word_push;
  logic [16:0] word_in;
  logic        stuff;

  assign stuff = byte_valid && !byte_raw && byte_value == 8'hFF;

  always_comb begin
    word_push = 1'b0;
    word_in = {1'b0, pending, byte_value};
    if (byte_valid && byte_end) begin
      word_push = 1'b1;
      word_in = pending_valid ? {1'b1, pending, byte_value} : {1'b1, byte_value, 8'h00};
    end else if (byte_valid && pending_valid) begin
      word_push = 1'b1;
      word_in = {1'b0, pending, byte_value};
    end else if (stuff) begin
      word_push = 1'b1;
      word_in = {1'b0, byte_value, 8'h00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending <= 8'd0;
    end else if (byte_valid) begin
      if (byte_end) begin
        pending_valid <= 1'b0;
      end else if (pending_valid) begin
        pending_valid <= stuff;
        pending <= 8'h00;
      end else if (!stuff) begin
        pending_valid <= 1'b1;
        pending <= byte_value;
      end
    end
  end

  // Present the oldest word
  assign enc_valid = word_count != 3'd0;
  assign enc_data = word_mem[word_rd][15:0];
  assign enc_last = word_mem[word_rd][16];
  assign word_pop = enc_valid && enc_ready;

  always_ff @(posedge clk) begin
    if (word_push) begin
      word_mem[word_wr] <= word_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wr <= 2'd0;
      word_rd <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (word_push) begin
        word_wr <= word_wr + 2'd1;
      end
      if (word_pop) begin
        word_rd <= word_rd + 2'd1;
      end
      word_count <= word_count + {2'd0, word_push} - {2'd0, word_pop};
    end
  end

  assign idle = !code_valid && event_count == 5'd0 && mode == EMIT_EVENT && !buffer_valid
             && stack == 20'd0 && !pending_valid && word_count == 3'd0;

endmodule
