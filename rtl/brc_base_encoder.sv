// Base layer encoder

module brc_base_encoder #(
  parameter int BAND_LINES = 24,
  localparam int LOW_LINES = (BAND_LINES + 1) / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lo_valid,
  output logic                 lo_ready,
  input  logic [LOW_LINES-1:0] lo_data,
  input  logic                 lo_first,
  input  logic                 lo_last,
  input  logic [5:0]           lo_lines,
  input  logic                 lo_image_first,
  input  logic                 lo_number_lsb,

  output logic                 enc_valid,
  output logic [15:0]          enc_data,
  output logic                 enc_last,
  input  logic                 enc_ready,
  output logic [5:0]           enc_width_m1,
  output logic                 enc_image_first,
  output logic                 enc_number_lsb,

  output logic                 a_men,
  output logic                 a_wen,
  output logic                 a_ren,
  output logic [8:0]           a_addr,
  output logic [15:0]          a_din,
  output logic [15:0]          a_bm,
  input  logic [15:0]          a_dout,

  output logic                 b_men,
  output logic                 b_wen,
  output logic                 b_ren,
  output logic [8:0]           b_addr,
  output logic [15:0]          b_din,
  output logic [15:0]          b_bm,
  input  logic [15:0]          b_dout
);

  localparam int LO_EXT = LOW_LINES + 4;

  typedef enum logic [2:0] {
    WAKE,
    CLEAR,
    IDLE,
    RUN,
    DRAIN
  } band_state_t;

  band_state_t state;
  logic [1:0]  wake_count;
  logic [8:0]  clear_addr;
  logic [5:0]  lines;
  logic        open_band;

  // Three lines of the template
  logic                 cur_valid;
  logic [LOW_LINES-1:0] cur_line;
  logic                 cur_last;
  logic [LOW_LINES-1:0] line1;
  logic [LOW_LINES-1:0] line2;
  logic                 closing;
  logic [5:0]           x;

  // Coding pipeline
  logic        stage1_valid;
  logic        stage1_flush;
  logic [8:0]  stage1_addr;
  logic        stage1_lane;
  logic        stage1_pix;
  logic        stage2_valid;
  logic        stage2_flush;
  logic [8:0]  stage2_addr;
  logic        stage2_lane;
  logic        stage2_pix;
  logic [2:0]  stage2_match;
  logic [15:0] read_word;

  // Writes still in flight, newest first
  // A read misses the three newest writes: two are not yet in the macro and the
  // third lands on the read's own edge, where the macro returns no defined data.
  logic        write0_valid;
  logic [8:0]  write0_addr;
  logic        write0_lane;
  logic [15:0] write0_word;
  logic        write1_valid;
  logic [8:0]  write1_addr;
  logic [15:0] write1_word;
  logic [15:0] write2_word;

  // Arithmetic coder link
  logic        sym_valid;
  logic        sym_flush;
  logic [7:0]  sym_state;
  logic        sym_pix;
  logic [7:0]  sym_next_state;
  logic        sym_ready;
  logic        coder_idle;

  // Open a band when the coder has sent the last one
  assign open_band = state == IDLE && lo_valid && coder_idle;
  assign lo_ready = open_band || (state == RUN && !cur_valid && !closing);

  // Mask each line to the band width
  logic [5:0]           beat_lines;
  logic [LOW_LINES-1:0] lo_mask;

  assign beat_lines = open_band ? lo_lines : lines;

  always_comb begin
    for (int k = 0; k < LOW_LINES; k++) begin
      lo_mask[k] = k < int'(beat_lines);
    end
  end

  // Form the context of pixel x
  logic [LO_EXT-1:0] ext_line2;
  logic [LO_EXT-1:0] ext_line1;
  logic [LO_EXT-1:0] ext_cur;
  logic [9:0]        pixel_cx;

  assign ext_line2 = {2'b00, line2, 2'b00};
  assign ext_line1 = {2'b00, line1, 2'b00};
  assign ext_cur = {2'b00, cur_line, 2'b00};

  assign pixel_cx = {ext_line2[x + 6'd1], ext_line2[x + 6'd2], ext_line2[x + 6'd3],
                     ext_line1[x], ext_line1[x + 6'd1], ext_line1[x + 6'd2], ext_line1[x + 6'd3], ext_line1[x + 6'd4],
                     ext_cur[x + 6'd1], ext_cur[x]};

  // Issue one pixel a cycle while the coder has room
  logic issue;
  logic issue_flush;
  logic line_end;

  assign issue = state == RUN && cur_valid && sym_ready;
  assign issue_flush = state == RUN && closing && sym_ready;
  assign line_end = x == lines - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAKE;
      wake_count <= 2'd0;
      clear_addr <= 9'd0;
      lines <= 6'd1;
      enc_width_m1 <= 6'd0;
      enc_image_first <= 1'b0;
      enc_number_lsb <= 1'b0;
      cur_valid <= 1'b0;
      cur_line <= '0;
      cur_last <= 1'b0;
      line1 <= '0;
      line2 <= '0;
      closing <= 1'b0;
      x <= 6'd0;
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
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'd511) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (open_band) begin
            state <= RUN;
            lines <= lo_lines;
            enc_width_m1 <= lo_lines - 6'd1;
            enc_image_first <= lo_image_first;
            enc_number_lsb <= lo_number_lsb;
            line1 <= '0;
            line2 <= '0;
            closing <= 1'b0;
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
            clear_addr <= 9'd0;
            state <= CLEAR;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase

      // Take a line
      if (lo_valid && lo_ready) begin
        cur_valid <= 1'b1;
        cur_line <= lo_data & lo_mask;
        cur_last <= lo_last;
      end

      // Step along the line, then move the lines up
      if (issue && !line_end) begin
        x <= x + 6'd1;
      end else if (issue) begin
        x <= 6'd0;
        line2 <= line1;
        line1 <= cur_line;
        cur_valid <= 1'b0;
        closing <= cur_last;
      end
    end
  end

  // Read the state word
  assign a_men = issue;
  assign a_ren = issue;
  assign a_wen = 1'b0;
  assign a_addr = pixel_cx[9:1];
  assign a_din = 16'd0;
  assign a_bm = 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_flush <= 1'b0;
      stage1_addr <= 9'd0;
      stage1_lane <= 1'b0;
      stage1_pix <= 1'b0;
    end else begin
      stage1_valid <= issue || issue_flush;
      stage1_flush <= issue_flush;
      stage1_addr <= pixel_cx[9:1];
      stage1_lane <= pixel_cx[0];
      stage1_pix <= ext_cur[x + 6'd2];
    end
  end

  // Register the macro output at its pins
  always_ff @(posedge clk) begin
    read_word <= a_dout;
  end

  // Compare the read with every write that it cannot see
  // Only the newest write has its valid decided in this cycle, so the two older ones are qualified here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_flush <= 1'b0;
      stage2_addr <= 9'd0;
      stage2_lane <= 1'b0;
      stage2_pix <= 1'b0;
      stage2_match <= 3'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_flush <= stage1_flush;
      stage2_addr <= stage1_addr;
      stage2_lane <= stage1_lane;
      stage2_pix <= stage1_pix;
      stage2_match[0] <= stage1_addr == stage2_addr;
      stage2_match[1] <= stage1_addr == write0_addr && write0_valid;
      stage2_match[2] <= stage1_addr == write1_addr && write1_valid;
    end
  end

  // Merge the newest copy of the word
  logic [15:0] merged_word;
  logic        coded;
  logic [15:0] written_word;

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

  assign coded = stage2_valid && !stage2_flush;
  assign sym_valid = stage2_valid;
  assign sym_flush = stage2_flush;
  assign sym_state = stage2_lane ? merged_word[15:8] : merged_word[7:0];
  assign sym_pix = stage2_pix;

  // Put the new state into its byte of the word
  always_comb begin
    written_word = merged_word;
    if (stage2_lane) begin
      written_word[15:8] = sym_next_state;
    end else begin
      written_word[7:0] = sym_next_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write0_valid <= 1'b0;
      write0_addr <= 9'd0;
      write0_lane <= 1'b0;
      write0_word <= 16'd0;
      write1_valid <= 1'b0;
      write1_addr <= 9'd0;
      write1_word <= 16'd0;
      write2_word <= 16'd0;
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
  assign b_din = state == CLEAR ? 16'd0 : write0_word;
  assign b_bm = state == CLEAR ? 16'hFFFF : write0_lane ? 16'hFF00 : 16'h00FF;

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
      assert (lo_first);
    end
    if (rst_n) begin
      assert (!(write0_valid && state == CLEAR));
    end
  end

endmodule
