// Differential layer encoder

module brc_diff_encoder #(
  parameter int BAND_LINES = 24,
  localparam int LOW_LINES = (BAND_LINES + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pair_valid,
  output logic                  pair_ready,
  input  logic [BAND_LINES-1:0] pair_hi0,
  input  logic [BAND_LINES-1:0] pair_hi1,
  input  logic                  pair_has_hi1,
  input  logic [LOW_LINES-1:0]  pair_lo,
  input  logic                  pair_first,
  input  logic                  pair_last,
  input  logic [5:0]            pair_lines,
  input  logic                  pair_image_first,
  input  logic                  pair_number_lsb,

  output logic                  enc_valid,
  output logic [15:0]           enc_data,
  output logic                  enc_last,
  input  logic                  enc_ready,
  output logic [5:0]            enc_width_m1,
  output logic                  enc_image_first,
  output logic                  enc_number_lsb,

  input  logic                  tbl_wr_valid,
  input  logic [8:0]            tbl_wr_addr,
  input  logic [31:0]           tbl_wr_data,
  output logic                  tbl_busy,

  output logic                  a_men,
  output logic                  a_wen,
  output logic                  a_ren,
  output logic [9:0]            a_addr,
  output logic [31:0]           a_din,
  output logic [31:0]           a_bm,
  input  logic [31:0]           a_dout,

  output logic                  b_men,
  output logic                  b_wen,
  output logic                  b_ren,
  output logic [9:0]            b_addr,
  output logic [31:0]           b_din,
  output logic [31:0]           b_bm,
  input  logic [31:0]           b_dout,

  output logic                  dp_men,
  output logic                  dp_wen,
  output logic                  dp_ren,
  output logic [8:0]            dp_addr,
  output logic [31:0]           dp_din,
  output logic [31:0]           dp_bm,
  input  logic [31:0]           dp_dout
);

  localparam int HI_EXT = BAND_LINES + 4;
  localparam int LO_EXT = LOW_LINES + 2;

  typedef enum logic [2:0] {
    WAKE,
    CLEAR,
    IDLE,
    RUN,
    DRAIN
  } band_state_t;

  typedef enum logic [1:0] {
    SLOT_PIXEL,
    SLOT_TYPICAL,
    SLOT_FLUSH
  } slot_kind_t;

  band_state_t state;
  logic [1:0]  wake_count;
  logic [9:0]  clear_addr;
  logic [5:0]  lines;
  logic        open_band;

  // Stage 1 while the macros read
  logic       stage1_valid;
  slot_kind_t stage1_kind;
  logic [9:0] stage1_addr;
  logic [1:0] stage1_lane;
  logic       stage1_pix;
  logic       stage1_skip;
  logic       stage1_dp_check;
  logic [3:0] stage1_dp_select;

  // Stage 2 codes the symbol
  logic       stage2_valid;
  slot_kind_t stage2_kind;
  logic [9:0] stage2_addr;
  logic [1:0] stage2_lane;
  logic       stage2_pix;
  logic       stage2_skip;
  logic       stage2_dp_check;
  logic [3:0] stage2_dp_select;
  logic [2:0] stage2_match;
  logic [31:0] read_word;
  logic [31:0] table_word;

  // Writes still in flight, newest first
  // A read misses the three newest writes: two are not yet in the macro and the
  // third lands on the read's own edge, where the macro returns no defined data.
  logic        write0_valid;
  logic [9:0]  write0_addr;
  logic [1:0]  write0_lane;
  logic [31:0] write0_word;
  logic        write1_valid;
  logic [9:0]  write1_addr;
  logic [31:0] write1_word;
  logic [31:0] write2_word;

  // Window of line pairs around the current one
  logic                  next_valid;
  logic [BAND_LINES-1:0] next_hi0;
  logic [BAND_LINES-1:0] next_hi1;
  logic                  next_has_hi1;
  logic [LOW_LINES-1:0]  next_lo;
  logic                  next_last;
  logic                  cur_valid;
  logic [BAND_LINES-1:0] cur_hi0;
  logic [BAND_LINES-1:0] cur_hi1;
  logic                  cur_has_hi1;
  logic [LOW_LINES-1:0]  cur_lo;
  logic                  cur_last;
  logic [BAND_LINES-1:0] prev_hi1;
  logic [LOW_LINES-1:0]  prev_lo;
  logic                  seen_last;
  logic                  closing;

  // Slot position
  logic        pair_shift;
  logic [1:0]  phase;
  logic [5:0]  x;
  logic        typical;

  // Arithmetic coder link
  logic        sym_valid;
  logic        sym_flush;
  logic [7:0]  sym_state;
  logic        sym_pix;
  logic [7:0]  sym_next_state;
  logic        sym_ready;
  logic        coder_idle;

  // Open a band when the coder has sent the last one
  // A band never opens in a cycle with a table write. The register file sees
  // the table as busy while a band is open and in every cycle in which one can
  // open, so a write that it takes reaches the table in the next cycle, while
  // the encoder is still idle.
  logic band_open;

  assign band_open = state == RUN || state == DRAIN;
  assign open_band = state == IDLE && pair_valid && !tbl_wr_valid && coder_idle;
  assign pair_ready = open_band || (state == RUN && (!next_valid || pair_shift) && !seen_last);
  assign tbl_busy = band_open || (state == IDLE && pair_valid && coder_idle);

  // Mask each line to the band width
  logic [5:0]            beat_lines;
  logic [5:0]            beat_low_lines;
  logic [BAND_LINES-1:0] hi_mask;
  logic [LOW_LINES-1:0]  lo_mask;

  assign beat_lines = open_band ? pair_lines : lines;
  assign beat_low_lines = (beat_lines + 6'd1) >> 1;

  always_comb begin
    for (int k = 0; k < BAND_LINES; k++) begin
      hi_mask[k] = k < int'(beat_lines);
    end
    for (int k = 0; k < LOW_LINES; k++) begin
      lo_mask[k] = k < int'(beat_low_lines);
    end
  end

  // Extended lines read as white outside the band
  logic [HI_EXT-1:0] ext_prev_hi1;
  logic [HI_EXT-1:0] ext_hi0;
  logic [HI_EXT-1:0] ext_hi1;
  logic [LO_EXT-1:0] ext_lo_above;
  logic [LO_EXT-1:0] ext_lo;
  logic [LO_EXT-1:0] ext_lo_below;

  assign ext_prev_hi1 = {2'b00, prev_hi1, 2'b00};
  assign ext_hi0 = {2'b00, cur_hi0, 2'b00};
  assign ext_hi1 = {2'b00, cur_hi1, 2'b00};
  assign ext_lo_above = {1'b0, prev_lo, 1'b0};
  assign ext_lo = {1'b0, cur_lo, 1'b0};
  assign ext_lo_below = next_valid ? {1'b0, next_lo, 1'b0} : '0;

  // Find uniform low-resolution neighbourhoods and the typical decision
  logic [LOW_LINES-1:0] uniform;
  logic                 typical_now;

  // Pixels outside the band take no part in the typical test
  logic [HI_EXT-1:0] in_band;

  always_comb begin
    for (int k = 0; k < HI_EXT; k++) begin
      in_band[k] = k >= 2 && k < int'(lines) + 2;
    end
  end

  always_comb begin
    logic [8:0] around;
    logic [3:0] block;
    logic [3:0] present;
    typical_now = 1'b1;
    for (int k = 0; k < LOW_LINES; k++) begin
      around = {ext_lo_above[k +: 3], ext_lo[k +: 3], ext_lo_below[k +: 3]};
      block = {ext_hi0[2 * k + 2], ext_hi0[2 * k + 3], ext_hi1[2 * k + 2], ext_hi1[2 * k + 3]};
      present = {in_band[2 * k + 2], in_band[2 * k + 3], in_band[2 * k + 2] && cur_has_hi1, in_band[2 * k + 3] && cur_has_hi1};
      uniform[k] = around == 9'h000 || around == 9'h1FF;
      if (around == 9'h1FF && (block & present) != present) begin
        typical_now = 1'b0;
      end
      if (around == 9'h000 && block != 4'h0) begin
        typical_now = 1'b0;
      end
    end
  end

  // Form context, pixel and prediction index of the slot
  logic                  odd_line;
  logic [4:0]            i;
  logic [HI_EXT-1:0]     above;
  logic [HI_EXT-1:0]     current;
  logic [11:0]           pixel_cx;
  logic                  pixel_value;
  logic [12:0]           dp_index;

  assign odd_line = phase == 2'd2;
  assign i = x[5:1];
  assign above = odd_line ? ext_hi0 : ext_prev_hi1;
  assign current = odd_line ? ext_hi1 : ext_hi0;
  assign pixel_value = current[x + 6'd2];

  assign pixel_cx = {odd_line, x[0],
                     ext_lo_above[i + 5'd1], ext_lo[i], ext_lo[i + 5'd1], ext_lo_below[i + 5'd1],
                     above[x + 6'd1], above[x + 6'd2], above[x + 6'd3], above[x + 6'd4],
                     current[x + 6'd1], current[x]};

  assign dp_index = {ext_lo[i + 5'd1], ext_lo_above[i], ext_lo_above[i + 5'd1], ext_lo_above[i + 5'd2], ext_lo[i],
                     ext_prev_hi1[x], ext_prev_hi1[x + 6'd1], ext_prev_hi1[x + 6'd2],
                     ext_hi0[x], ext_hi0[x + 6'd1], ext_hi0[x + 6'd2],
                     ext_hi1[x], ext_hi1[x + 6'd1]};

  // Issue one slot a cycle while the coder has room
  logic       work_ready;
  logic       issue;
  logic       issue_flush;
  logic       issue_typical;
  logic       issue_pixel;
  logic       line_end;
  logic       pair_end;

  assign work_ready = cur_valid && (next_valid || cur_last);
  assign issue_flush = state == RUN && closing && sym_ready;
  assign issue = state == RUN && work_ready && sym_ready;
  assign issue_typical = issue && phase == 2'd0;
  assign issue_pixel = issue && phase != 2'd0;
  assign line_end = x == lines - 6'd1;
  assign pair_end = issue_pixel && line_end && (odd_line || !cur_has_hi1);
  assign pair_shift = pair_end && !cur_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAKE;
      wake_count <= 2'd0;
      clear_addr <= 10'd0;
      lines <= 6'd1;
      enc_width_m1 <= 6'd0;
      enc_image_first <= 1'b0;
      enc_number_lsb <= 1'b0;
      next_valid <= 1'b0;
      next_hi0 <= '0;
      next_hi1 <= '0;
      next_has_hi1 <= 1'b0;
      next_lo <= '0;
      next_last <= 1'b0;
      cur_valid <= 1'b0;
      cur_hi0 <= '0;
      cur_hi1 <= '0;
      cur_has_hi1 <= 1'b0;
      cur_lo <= '0;
      cur_last <= 1'b0;
      prev_hi1 <= '0;
      prev_lo <= '0;
      seen_last <= 1'b0;
      closing <= 1'b0;
      phase <= 2'd0;
      x <= 6'd0;
      typical <= 1'b0;
    end else begin
      case (state)
        // Wait out the SRAM block, which drops one cycle after the reset
        WAKE: begin
          wake_count <= wake_count + 2'd1;
          if (wake_count == 2'd2) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          clear_addr <= clear_addr + 10'd1;
          if (clear_addr == 10'd1023) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (open_band) begin
            state <= RUN;
            lines <= pair_lines;
            enc_width_m1 <= pair_lines - 6'd1;
            enc_image_first <= pair_image_first;
            enc_number_lsb <= pair_number_lsb;
            prev_hi1 <= '0;
            prev_lo <= '0;
            seen_last <= 1'b0;
            closing <= 1'b0;
            phase <= 2'd0;
            x <= 6'd0;
          end
        end
        RUN: begin
          if (issue_flush) begin
            closing <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!stage1_valid && !stage2_valid && !write0_valid) begin
            clear_addr <= 10'd0;
            state <= CLEAR;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase

      // Move the first pair of a band into place
      if (state == RUN && !cur_valid && next_valid && !closing) begin
        cur_valid <= 1'b1;
        cur_hi0 <= next_hi0;
        cur_hi1 <= next_hi1;
        cur_has_hi1 <= next_has_hi1;
        cur_lo <= next_lo;
        cur_last <= next_last;
        next_valid <= 1'b0;
      end

      // Step through the typical symbol and the two lines
      if (issue_typical) begin
        typical <= typical_now;
        phase <= 2'd1;
        x <= 6'd0;
      end else if (issue_pixel && !line_end) begin
        x <= x + 6'd1;
      end else if (issue_pixel && !pair_end) begin
        phase <= 2'd2;
        x <= 6'd0;
      end else if (pair_end) begin
        phase <= 2'd0;
        x <= 6'd0;
        prev_hi1 <= cur_hi1;
        prev_lo <= cur_lo;
        if (cur_last) begin
          cur_valid <= 1'b0;
          closing <= 1'b1;
        end else begin
          cur_hi0 <= next_hi0;
          cur_hi1 <= next_hi1;
          cur_has_hi1 <= next_has_hi1;
          cur_lo <= next_lo;
          cur_last <= next_last;
          next_valid <= 1'b0;
        end
      end

      // Take a beat into the next-pair register, also while the last one moves on
      if (pair_valid && pair_ready) begin
        next_valid <= 1'b1;
        next_hi0 <= pair_hi0 & hi_mask;
        next_hi1 <= pair_has_hi1 ? pair_hi1 & hi_mask : '0;
        next_has_hi1 <= pair_has_hi1;
        next_lo <= pair_lo & lo_mask;
        next_last <= pair_last;
        seen_last <= pair_last;
      end
    end
  end

  // Read the state word and the prediction table word
  logic [11:0] slot_cx;

  assign slot_cx = issue_typical ? 12'hFFF : pixel_cx;
  assign a_men = issue;
  assign a_ren = issue;
  assign a_wen = 1'b0;
  assign a_addr = slot_cx[11:2];
  assign a_din = 32'd0;
  assign a_bm = 32'd0;

  logic table_write;
  logic table_read;

  assign table_write = tbl_wr_valid && !band_open;
  assign table_read = issue_pixel && odd_line && x[0];
  assign dp_men = table_write || table_read;
  assign dp_wen = table_write;
  assign dp_ren = table_read;
  assign dp_addr = table_write ? tbl_wr_addr : dp_index[12:4];
  assign dp_din = tbl_wr_data;
  assign dp_bm = 32'hFFFF_FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= SLOT_PIXEL;
      stage1_addr <= 10'd0;
      stage1_lane <= 2'd0;
      stage1_pix <= 1'b0;
      stage1_skip <= 1'b0;
      stage1_dp_check <= 1'b0;
      stage1_dp_select <= 4'd0;
    end else begin
      stage1_valid <= issue || issue_flush;
      stage1_kind <= slot_kind_t'(issue_flush ? SLOT_FLUSH : issue_typical ? SLOT_TYPICAL : SLOT_PIXEL);
      stage1_addr <= slot_cx[11:2];
      stage1_lane <= slot_cx[1:0];
      stage1_pix <= issue_typical ? typical_now : pixel_value;
      stage1_skip <= issue_pixel && typical && uniform[i];
      stage1_dp_check <= table_read;
      stage1_dp_select <= dp_index[3:0];
    end
  end

  // Register both macro outputs at their pins
  always_ff @(posedge clk) begin
    read_word <= a_dout;
    table_word <= dp_dout;
  end

  // Compare the read with every write that it cannot see
  // Only the newest write has its valid decided in this cycle, so the two older ones are qualified here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_kind <= SLOT_PIXEL;
      stage2_addr <= 10'd0;
      stage2_lane <= 2'd0;
      stage2_pix <= 1'b0;
      stage2_skip <= 1'b0;
      stage2_dp_check <= 1'b0;
      stage2_dp_select <= 4'd0;
      stage2_match <= 3'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
      stage2_addr <= stage1_addr;
      stage2_lane <= stage1_lane;
      stage2_pix <= stage1_pix;
      stage2_skip <= stage1_skip;
      stage2_dp_check <= stage1_dp_check;
      stage2_dp_select <= stage1_dp_select;
      stage2_match[0] <= stage1_addr == stage2_addr;
      stage2_match[1] <= stage1_addr == write0_addr && write0_valid;
      stage2_match[2] <= stage1_addr == write1_addr && write1_valid;
    end
  end

  // Merge the newest copy of the word
  logic [31:0] merged_word;
  logic        predicted;
  logic        coded;
  logic [31:0] written_word;

  always_comb begin
    if (stage2_match[0] && write0_valid) begin
      merged_word = write0_word;
    end else if (stage2_match[1]) begin
      merged_word = write1_word;
    end else if (stage2_match[2]) begin
      merged_word = write2_word;
    end else begin
      merged_word = read_word;
    end
  end

  assign predicted = table_word[{stage2_dp_select, 1'b1}];
  assign coded = stage2_valid && stage2_kind != SLOT_FLUSH && !stage2_skip && !(stage2_dp_check && predicted);
  assign sym_valid = coded || (stage2_valid && stage2_kind == SLOT_FLUSH);
  assign sym_flush = stage2_kind == SLOT_FLUSH;
  assign sym_state = merged_word[{stage2_lane, 3'b000} +: 8];
  assign sym_pix = stage2_pix;

  // Put the new state into its byte of the word
  // The byte is chosen by a case, because Yosys drops a variable part-select
  // write whose offset field is only just wide enough for the top byte.
  always_comb begin
    written_word = merged_word;
    case (stage2_lane)
      2'd0: written_word[7:0] = sym_next_state;
      2'd1: written_word[15:8] = sym_next_state;
      2'd2: written_word[23:16] = sym_next_state;
      default: written_word[31:24] = sym_next_state;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write0_valid <= 1'b0;
      write0_addr <= 10'd0;
      write0_lane <= 2'd0;
      write0_word <= 32'd0;
      write1_valid <= 1'b0;
      write1_addr <= 10'd0;
      write1_word <= 32'd0;
      write2_word <= 32'd0;
    end else begin
      write0_valid <= coded;
      write0_addr <= stage2_addr;
      write0_lane <= stage2_lane;
      write0_word <= written_word;
      write1_valid <= write0_valid;
      write1_addr <= write0_addr;
      write1_word <= write0_word;
      write2_word <= write1_word;
    end
  end

  // Write states back, or clear them before a band
  assign b_men = write0_valid || state == CLEAR;
  assign b_wen = write0_valid || state == CLEAR;
  assign b_ren = 1'b0;
  assign b_addr = state == CLEAR ? clear_addr : write0_addr;
  assign b_din = state == CLEAR ? 32'd0 : write0_word;
  assign b_bm = state == CLEAR ? 32'hFFFF_FFFF : 32'hFF << {write0_lane, 3'b000};

  brc_arith_encoder #(
    .SYMBOL_LEAD(2)
  ) coder (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_flush(sym_flush),
    .sym_state(sym_state),
    .sym_pix(sym_pix),
    .sym_next_state(sym_next_state),
    .sym_ready(sym_ready),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .enc_last(enc_last),
    .enc_ready(enc_ready),
    .idle(coder_idle)
  );

  // Check the band protocol
  always_ff @(posedge clk) begin
    if (rst_n && open_band) begin
      assert (pair_first);
    end
    if (rst_n) begin
      assert (!(write0_valid && state == CLEAR));
    end
  end

endmodule
