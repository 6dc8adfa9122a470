// Stripe decoder

module brc_decoder
  import brc_pkg::*;
#(
  parameter int BAND_LINES = 24,
  localparam int LW = line_bits(BAND_LINES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          src_block,

  // Words from the input port
  input  logic          word_valid,
  input  logic [15:0]   word_data,
  output logic          word_ready,

  // Band buffer writes
  output logic          dec_wr_valid,
  output logic [LW-1:0] dec_wr_line,
  output logic [6:0]    dec_wr_word,
  output logic [63:0]   dec_wr_data,
  input  logic          dec_wr_ready,

  // Band buffer reads
  output logic          dec_rd_valid,
  output logic [LW-1:0] dec_rd_line,
  output logic [6:0]    dec_rd_word,
  input  logic          dec_rd_ready,
  input  logic          dec_rd_data_valid,
  input  logic [63:0]   dec_rd_data,

  // Band handover
  output logic          band_close,
  output logic          band_close_half,
  output logic [5:0]    band_close_lines,
  output logic [12:0]   band_close_width,
  output logic          band_close_first,
  output logic          band_close_number_lsb,
  input  logic [1:0]    half_free,

  // Status pulses
  output logic          image_done,
  output logic          stream_error,

  // State SRAM, port A
  output logic          a_men,
  output logic          a_wen,
  output logic          a_ren,
  output logic [8:0]    a_addr,
  output logic [15:0]   a_din,
  output logic [15:0]   a_bm,
  input  logic [15:0]   a_dout,

  // State SRAM, port B
  output logic          b_men,
  output logic          b_wen,
  output logic          b_ren,
  output logic [8:0]    b_addr,
  output logic [15:0]   b_din,
  output logic [15:0]   b_bm,
  input  logic [15:0]   b_dout
);

  localparam logic [1:0] EVENT_HEADER = 2'd0;
  localparam logic [1:0] EVENT_STRIPE = 2'd1;
  localparam logic [1:0] EVENT_END = 2'd2;

  // Typical-prediction context 0x195 lies in word 0xCA, upper byte
  localparam logic [8:0] TP_ADDRESS = 9'h0CA;
  localparam logic       TP_BYTE = 1'b1;

  // Three reads in flight and one word on its way out keep a copy at one
  // word a cycle
  localparam int QUEUE_DEPTH = 5;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    PRIME,
    LINE,
    READ,
    DECIDE,
    COPY,
    STRIPE_END
  } decode_state_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_ONE,
    FETCH_ONE_WAIT,
    FETCH_TWO,
    FETCH_TWO_WAIT
  } fetch_state_t;

  typedef enum logic [1:0] {
    AHEAD_IDLE,
    AHEAD_READ,
    AHEAD_DECIDE,
    AHEAD_DONE
  } ahead_state_t;

  decode_state_t state;
  fetch_state_t  fetch;
  ahead_state_t  ahead;
  logic          finishing;

  // Parser connections
  logic [1:0]  byte_count;
  logic [7:0]  byte_first;
  logic [7:0]  byte_second;
  logic [1:0]  byte_take;
  logic        event_valid;
  logic [1:0]  event_kind;
  logic        event_reset;
  logic [15:0] event_height;
  logic        event_ready;
  logic [12:0] header_width;
  logic [15:0] header_height;
  logic [7:0]  header_stripe;
  logic [3:0]  header_tx;
  logic        header_tp;
  logic        stripe_done;

  // Image parameters
  logic [12:0] width;
  logic [6:0]  last_word;
  logic [15:0] height;
  logic [7:0]  stripe_lines;
  logic [3:0]  tx;
  logic        tp_enabled;

  // Position
  logic [15:0] line_y;
  logic [7:0]  stripe_count;
  logic [5:0]  band_count;
  logic        half;
  logic        first_band;
  logic        band_lsb;
  logic        typical;
  logic        line_known;
  logic [12:0] pixel_x;
  logic        kind_tp;

  // Context windows
  logic [4:0]  row_above;
  logic [2:0]  row_two_above;
  logic [14:0] history;
  logic [63:0] head_one;
  logic [63:0] next_one;
  logic [63:0] head_two;
  logic [63:0] next_two;
  logic        next_one_ok;
  logic        next_two_ok;
  logic [5:0]  pos_one;
  logic [5:0]  pos_two;
  logic [6:0]  fetch_word;
  logic        above_valid;
  logic        two_above_valid;

  // Line start words
  logic [63:0] line_word0;
  logic [63:0] line_word1;
  logic [63:0] prev_word0;
  logic [63:0] prev_word1;
  logic [63:0] line_word;

  // State word path
  logic [8:0]  context_addr;
  logic        context_byte;
  logic [15:0] state_word_q;
  logic [7:0]  state_byte_q;
  logic        state_fresh;
  logic        use_bypass;
  logic        bypass_valid;
  logic [8:0]  bypass_addr;
  logic [15:0] bypass_word;
  logic [15:0] merged_word;
  logic        write_q;
  logic [8:0]  write_addr_q;
  logic [15:0] write_data_q;
  logic [15:0] write_mask_q;
  logic [7:0]  clear_count;

  // Arithmetic decoder
  logic        coder_start;
  logic        coder_enable;
  logic        coder_decide;
  logic        coder_primed;
  logic        coder_stalled;
  logic        unsettled;
  logic [5:0]  settled_lines;
  logic        coder_ready_next;
  logic        pixel;
  logic [7:0]  state_new;
  logic        state_write;

  // Write queue to the band buffer
  logic [LW-1:0] queue_line [QUEUE_DEPTH];
  logic [6:0]    queue_word [QUEUE_DEPTH];
  logic [63:0]   queue_data [QUEUE_DEPTH];
  logic [2:0]    queue_head;
  logic [2:0]    queue_tail;
  logic [2:0]    queue_count;
  logic          queue_push;
  logic [6:0]    push_word;
  logic [63:0]   push_data;
  logic          queue_pop;
  logic          queue_direct;
  logic          queue_store;

  // Line copy
  logic [6:0]    copy_issue;
  logic [6:0]    copy_done;
  logic [2:0]    copy_pending;
  logic          copy_read;
  logic          copy_take;
  logic          copy_push;
  logic          copy_last_read;
  logic          rd_ahead;
  logic [LW-1:0] copy_source;
  logic          source_ok;
  logic          written_valid;
  logic [LW-1:0] written_line;
  logic [6:0]    written_word;

  // Typical-prediction symbol of the next line, decoded during a copy
  logic          ahead_start;
  logic          ahead_decide;
  logic          ahead_known;
  logic          ahead_typical;
  logic          next_typical;
  logic          next_reads;
  logic          reads_finished;
  logic          last_read_line;
  logic          over_after_next;

  // Addresses and decisions of this cycle
  logic          present;
  logic [8:0]    present_addr;
  logic          present_byte;
  logic          present_tp;
  logic          present_match;
  logic [7:0]    next_high;
  logic          in_one;
  logic          in_two;
  logic          at_pixel;
  logic          last_pixel;
  logic          word_end;
  logic [63:0]   completed;
  logic          line_end;
  logic          line_advance;
  logic          window_advance;
  logic          commit_q;
  logic          commit_pixel;
  logic [5:0]    commit_bit;
  logic [6:0]    commit_word;
  logic          commit_end;
  logic          commit_last;
  logic [LW-1:0] commit_line;
  logic [LW-1:0] push_line;
  logic          queue_idle;
  logic [63:0]   advance_word0;
  logic [63:0]   advance_word1;
  logic          stripe_over;
  logic          band_over;
  logic          fast_tp;
  logic          window_ok;
  logic          queue_ok;
  logic          read_done;
  logic          close_now;
  logic          finish_now;
  logic [LW-1:0] write_line;
  logic [LW-1:0] above_line;
  logic [LW-1:0] two_above_line;
  logic          pixel_decision;

  brc_marker_parser parser (
    .clk(clk),
    .rst_n(port_rst_n),
    .src_block(src_block),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .byte_count(byte_count),
    .byte_first(byte_first),
    .byte_second(byte_second),
    .byte_take(byte_take),
    .stripe_done(stripe_done),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_reset(event_reset),
    .event_height(event_height),
    .event_ready(event_ready),
    .header_width(header_width),
    .header_height(header_height),
    .header_stripe(header_stripe),
    .header_tx(header_tx),
    .header_tp(header_tp),
    .stream_error(stream_error)
  );

  brc_arith_decoder coder (
    .clk(clk),
    .rst_n(rst_n),
    .start(coder_start),
    .enable(coder_enable),
    .decide(coder_decide),
    .primed(coder_primed),
    .stalled(coder_stalled),
    .ready_next(coder_ready_next),
    .state_in(state_byte_q),
    .pixel(pixel),
    .state_out(state_new),
    .state_write(state_write),
    .byte_count(byte_count),
    .byte_first(byte_first),
    .byte_second(byte_second),
    .byte_take(byte_take)
  );

  // Buffer lines of the current line and the two above it
  always_comb begin
    write_line = half ? LW'(BAND_LINES + int'(band_count)) : LW'(band_count);
    if (band_count >= 6'd1) begin
      above_line = write_line - LW'(1);
    end else begin
      above_line = half ? LW'(BAND_LINES - 1) : LW'(2 * BAND_LINES - 1);
    end
    if (band_count >= 6'd2) begin
      two_above_line = write_line - LW'(2);
    end else if (band_count == 6'd1) begin
      two_above_line = half ? LW'(BAND_LINES - 1) : LW'(2 * BAND_LINES - 1);
    end else begin
      two_above_line = half ? LW'(BAND_LINES - 2) : LW'(2 * BAND_LINES - 2);
    end
  end

  // Context c lies in state word c >> 1, in bits 7:0 when c is even and in
  // bits 15:8 when it is odd
  assign merged_word = context_byte ? {state_new, state_word_q[7:0]} : {state_word_q[15:8], state_new};

  // Pixel position and the bits that enter the windows
  assign in_one = head_one[6'd63 - pos_one];
  assign in_two = head_two[6'd63 - pos_two];
  assign at_pixel = history[tx - 4'd2];
  assign next_high = {row_two_above[1:0], in_two, row_above[3:0], in_one};
  assign last_pixel = (pixel_x == width - 13'd1);
  assign word_end = (pixel_x[5:0] == 6'd63) || last_pixel;
  assign completed = line_word | (commit_pixel ? (64'h8000_0000_0000_0000 >> commit_bit) : 64'd0);

  // Decisions of this cycle
  assign ahead_decide = (state == COPY) && (ahead == AHEAD_DECIDE) && !finishing;
  assign coder_decide = ((state == DECIDE) && !finishing) || ahead_decide;
  assign pixel_decision = (state == DECIDE) && !finishing && !kind_tp;
  assign line_end = pixel_decision && last_pixel;
  assign read_done = copy_push && (copy_done == last_word);
  assign line_advance = line_end || read_done;

  // Pixel results reach the wide registers one cycle after the decision,
  // which keeps the pixel's fanout off the decision cycle
  assign window_advance = (commit_q && commit_last) || read_done;
  assign advance_word0 = (commit_q && commit_word == 7'd0) ? completed : (read_done ? prev_word0 : line_word0);
  assign advance_word1 = (commit_q && commit_word == 7'd1) ? completed : (read_done ? prev_word1 : line_word1);
  assign queue_idle = (queue_count == 3'd0) && !commit_q;
  assign stripe_over = (stripe_count + 8'd1 == stripe_lines) || (line_y + 16'd1 == height);
  assign band_over = (band_count + 6'd1 == 6'(BAND_LINES));
  assign over_after_next = (stripe_count + 8'd2 == stripe_lines) || (line_y + 16'd2 == height)
                        || (band_count + 6'd2 == 6'(BAND_LINES));
  assign fast_tp = line_end && tp_enabled && !stripe_over && !band_over && !finishing;

  // Choose the next state address
  always_comb begin
    present = 1'b0;
    present_addr = {row_two_above, row_above, 1'b0};
    present_byte = 1'b0;
    present_tp = 1'b0;
    present_match = bypass_valid && (present_addr == bypass_addr);
    if (!finishing) begin
      if (state == DECIDE && !kind_tp && !last_pixel) begin
        present = 1'b1;
        present_addr = {next_high, pixel};
        present_byte = at_pixel;
        if (state_write) begin
          present_match = (next_high == context_addr[8:1]) && (pixel == context_addr[0]);
        end else begin
          present_match = bypass_valid && (next_high == bypass_addr[8:1]) && (pixel == bypass_addr[0]);
        end
      end else if (fast_tp) begin
        present = 1'b1;
        present_tp = 1'b1;
        present_addr = TP_ADDRESS;
        present_byte = TP_BYTE;
        if (state_write) begin
          present_match = (TP_ADDRESS == context_addr);
        end else begin
          present_match = bypass_valid && (TP_ADDRESS == bypass_addr);
        end
      end else if (state == DECIDE && kind_tp) begin

        // Read the first pixel's state even when the line turns out to be
        // typical, so that the read enable does not wait for the decision
        present = 1'b1;
        if (state_write) begin
          present_match = (present_addr == context_addr);
        end
      end else if (ahead_start) begin
        present = 1'b1;
        present_tp = 1'b1;
        present_addr = TP_ADDRESS;
        present_byte = TP_BYTE;
        present_match = bypass_valid && (TP_ADDRESS == bypass_addr);
      end else if (state == LINE && !commit_q && !close_now && (band_count != 6'd0 || half_free[half])
                   && band_count != 6'(BAND_LINES)) begin
        present = 1'b1;
        present_tp = tp_enabled && !line_known;
        if (tp_enabled && !line_known) begin
          present_addr = TP_ADDRESS;
          present_byte = TP_BYTE;
          present_match = bypass_valid && (TP_ADDRESS == bypass_addr);
        end
      end
    end
  end

  // Hold the decision until the windows, the queue and the coder are ready
  assign window_ok = kind_tp
                  || ((pos_one != 6'd63 || next_one_ok) && (pos_two != 6'd63 || next_two_ok)
                      && (!last_pixel || fetch == FETCH_IDLE));
  assign queue_ok = kind_tp || !word_end || (queue_count < 3'(QUEUE_DEPTH));

  // Close a full band once every word of it has been written
  assign close_now = (state == LINE || state == STRIPE_END) && !finishing
                  && (band_count == 6'(BAND_LINES))
                  && queue_idle && (fetch == FETCH_IDLE) && !unsettled;

  // A line counts only once the renormalization after its last symbol has
  // had its bytes, as in the T.82 decoder, so that a stream cut by a reset
  // ends with the same lines
  assign settled_lines = band_count - 6'(unsettled);
  assign finish_now = finishing && queue_idle && (fetch == FETCH_IDLE)
                   && (copy_pending == 3'd0) && !write_q;

  // Accept parser events
  always_comb begin
    event_ready = 1'b0;
    if (event_valid) begin
      if (state == IDLE) begin
        event_ready = (event_kind == EVENT_HEADER);
      end else if (!finishing && event_kind == EVENT_END) begin
        event_ready = 1'b1;
      end else if (state == STRIPE_END && !finishing) begin
        event_ready = (event_kind == EVENT_STRIPE);
      end
    end
  end

  // The stripe's last line keeps the coder until its renormalization has had
  // its bytes. The parser feeds 0x00 at a marker only until the stripe is
  // done, so a host that pauses before the marker would otherwise lose the line.
  assign stripe_done = (state == STRIPE_END) && !finishing && !unsettled;
  assign coder_start = event_ready && (event_kind == EVENT_HEADER || event_kind == EVENT_STRIPE);
  assign coder_enable = !finishing && (state == CLEAR || state == PRIME || state == LINE
                                       || state == READ || state == DECIDE || state == COPY
                                       || (state == STRIPE_END && unsettled));

  // Main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      finishing <= 1'b0;
      kind_tp <= 1'b0;
      width <= '0;
      last_word <= '0;
      height <= '0;
      stripe_lines <= '0;
      tx <= 4'd2;
      tp_enabled <= 1'b0;
      line_y <= '0;
      stripe_count <= '0;
      band_count <= '0;
      half <= 1'b0;
      first_band <= 1'b0;
      band_lsb <= 1'b0;
      typical <= 1'b0;
      line_known <= 1'b0;
      clear_count <= '0;
      band_close <= 1'b0;
      band_close_half <= 1'b0;
      band_close_lines <= '0;
      band_close_width <= '0;
      band_close_first <= 1'b0;
      band_close_number_lsb <= 1'b0;
      image_done <= 1'b0;
      unsettled <= 1'b0;
    end else begin
      band_close <= 1'b0;
      image_done <= 1'b0;

      // Start an image
      if (event_ready && event_kind == EVENT_HEADER) begin
        width <= header_width;
        last_word <= 7'((header_width - 13'd1) >> 6);
        height <= header_height;
        stripe_lines <= header_stripe;
        tx <= header_tx;
        tp_enabled <= header_tp;
        line_y <= '0;
        stripe_count <= '0;
        band_count <= '0;
        first_band <= 1'b1;
        band_lsb <= 1'b0;
        typical <= 1'b0;
        line_known <= 1'b0;
        clear_count <= '0;
        state <= CLEAR;
      end

      // Continue after a stripe marker
      if (event_ready && event_kind == EVENT_STRIPE) begin
        height <= event_height;
        stripe_count <= '0;
        clear_count <= '0;
        if (event_reset) begin
          state <= CLEAR;
        end else begin
          state <= PRIME;
        end
      end

      // End the image on its last marker, an abort, an error or a block
      if ((event_ready && event_kind == EVENT_END) || (src_block && state != IDLE)) begin
        finishing <= 1'b1;
      end

      if (!finishing) begin
        case (state)
          CLEAR: begin
            clear_count <= clear_count + 8'd1;
            if (clear_count == 8'd255) begin
              state <= PRIME;
            end
          end

          PRIME: begin
            if (coder_primed) begin
              state <= LINE;
            end
          end

          LINE: begin
            if (present) begin
              kind_tp <= present_tp;
              line_known <= 1'b0;
              state <= READ;
            end
          end

          READ: begin
            if (coder_ready_next && window_ok && queue_ok) begin
              state <= DECIDE;
            end
          end

          DECIDE: begin
            if (kind_tp) begin
              typical <= typical ^ pixel;
              kind_tp <= 1'b0;
              if (typical ^ pixel) begin
                state <= COPY;
              end else begin
                state <= READ;
              end
            end else if (!last_pixel) begin
              state <= READ;
            end else if (fast_tp) begin
              kind_tp <= 1'b1;
              state <= READ;
            end else if (stripe_over) begin
              state <= STRIPE_END;
            end else begin
              state <= LINE;
            end
          end

          // Stay in COPY while the next line is typical. A coded next line
          // starts from LINE with its symbol already known.
          COPY: begin
            if (read_done && !next_reads && !rd_ahead) begin
              if (ahead_known && !next_typical) begin
                typical <= 1'b0;
                line_known <= 1'b1;
                state <= LINE;
              end else if (stripe_over) begin
                state <= STRIPE_END;
              end else begin
                state <= LINE;
              end
            end
          end

          default: begin
          end
        endcase
      end

      // Close a full band
      if (close_now) begin
        band_close <= 1'b1;
        band_close_half <= half;
        band_close_lines <= 6'(BAND_LINES);
        band_close_width <= width;
        band_close_first <= first_band;
        band_close_number_lsb <= band_lsb;
        half <= !half;
        first_band <= 1'b0;
        band_lsb <= !band_lsb;
        band_count <= '0;
      end

      // Track the renormalization after a line's last symbol. A copied line
      // is settled once the next line's symbol has been decided, since that
      // needs the renormalization done. A stall after it belongs to the next line.
      if (line_end) begin
        unsettled <= 1'b1;
      end else if (read_done) begin
        unsettled <= coder_stalled && !ahead_known && !rd_ahead;
      end else if (!coder_stalled) begin
        unsettled <= 1'b0;
      end

      // Drop a line left unsettled when an image ends. The coder does not
      // run again before the next image's first line, so the flag would
      // otherwise count against that image's band.
      if (finish_now || (event_ready && event_kind == EVENT_HEADER)) begin
        unsettled <= 1'b0;
      end

      // Count the finished line
      if (line_advance) begin
        line_y <= line_y + 16'd1;
        stripe_count <= stripe_count + 8'd1;
        band_count <= band_count + 6'd1;
      end

      // Close the open band and report the end once all traffic has drained
      if (finish_now) begin
        finishing <= 1'b0;
        line_known <= 1'b0;
        state <= IDLE;
        image_done <= 1'b1;
        if (settled_lines != 6'd0) begin
          band_close <= 1'b1;
          band_close_half <= half;
          band_close_lines <= settled_lines;
          band_close_width <= width;
          band_close_first <= first_band;
          band_close_number_lsb <= band_lsb;
          half <= !half;
        end
      end
    end
  end

  // Context windows and line start words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_above <= '0;
      row_two_above <= '0;
      history <= '0;
      head_one <= '0;
      next_one <= '0;
      head_two <= '0;
      next_two <= '0;
      next_one_ok <= 1'b0;
      next_two_ok <= 1'b0;
      pos_one <= '0;
      pos_two <= '0;
      fetch_word <= '0;
      above_valid <= 1'b0;
      two_above_valid <= 1'b0;
      line_word0 <= '0;
      line_word1 <= '0;
      prev_word0 <= '0;
      prev_word1 <= '0;
      line_word <= '0;
      pixel_x <= '0;
    end else begin

      // Lines above line 0 of an image read as white
      if (event_ready && event_kind == EVENT_HEADER) begin
        row_above <= '0;
        row_two_above <= '0;
        history <= '0;
        head_one <= '0;
        next_one <= '0;
        head_two <= '0;
        next_two <= '0;
        next_one_ok <= 1'b1;
        next_two_ok <= 1'b1;
        pos_one <= 6'd3;
        pos_two <= 6'd2;
        fetch_word <= 7'd2;
        above_valid <= 1'b0;
        two_above_valid <= 1'b0;
        prev_word0 <= '0;
        prev_word1 <= '0;
        line_word <= '0;
        pixel_x <= '0;
      end

      // Shift the windows by one pixel
      if (pixel_decision && !last_pixel) begin
        row_above <= {row_above[3:0], in_one};
        row_two_above <= {row_two_above[1:0], in_two};
        pos_one <= pos_one + 6'd1;
        pos_two <= pos_two + 6'd1;
        if (pos_one == 6'd63) begin
          head_one <= next_one;
          next_one_ok <= 1'b0;
        end
        if (pos_two == 6'd63) begin
          head_two <= next_two;
          next_two_ok <= 1'b0;
        end
        pixel_x <= pixel_x + 13'd1;
      end

      // Collect the decoded word
      if (commit_q) begin
        history <= {history[13:0], commit_pixel};
        line_word <= commit_end ? 64'd0 : completed;
        if (commit_end && commit_word == 7'd0) begin
          line_word0 <= completed;
        end
        if (commit_end && commit_word == 7'd1) begin
          line_word1 <= completed;
        end
      end

      // Start every line from the words of the line above. A decoded line
      // overwrites them as its first words complete, and a copied line keeps
      // them.
      if ((state == DECIDE && kind_tp && !finishing) || (state == LINE && line_known && present)) begin
        line_word0 <= prev_word0;
        line_word1 <= prev_word1;
      end

      // Fill the second words from the fetches
      if (fetch == FETCH_IDLE && !next_one_ok && !next_two_ok && fetch_word > last_word) begin
        next_one <= '0;
        next_two <= '0;
        next_one_ok <= 1'b1;
        next_two_ok <= 1'b1;
      end
      if (fetch == FETCH_ONE && !above_valid) begin
        next_one <= '0;
        next_one_ok <= 1'b1;
      end
      if (fetch == FETCH_ONE_WAIT && dec_rd_data_valid) begin
        next_one <= dec_rd_data;
        next_one_ok <= 1'b1;
      end
      if (fetch == FETCH_TWO && !two_above_valid) begin
        next_two <= '0;
        next_two_ok <= 1'b1;
        fetch_word <= fetch_word + 7'd1;
      end
      if (fetch == FETCH_TWO_WAIT && dec_rd_data_valid) begin
        next_two <= dec_rd_data;
        next_two_ok <= 1'b1;
        fetch_word <= fetch_word + 7'd1;
      end

      // Load the windows for the next line
      if (window_advance) begin
        prev_word0 <= advance_word0;
        prev_word1 <= advance_word1;
        head_one <= advance_word0;
        next_one <= (last_word != 7'd0) ? advance_word1 : 64'd0;
        head_two <= prev_word0;
        next_two <= (last_word != 7'd0) ? prev_word1 : 64'd0;
        next_one_ok <= 1'b1;
        next_two_ok <= 1'b1;
        row_above <= {2'b00, advance_word0[63:61]};
        row_two_above <= {1'b0, prev_word0[63:62]};
        history <= '0;
        pos_one <= 6'd3;
        pos_two <= 6'd2;
        fetch_word <= 7'd2;
        above_valid <= 1'b1;
        two_above_valid <= above_valid;
        line_word <= '0;
        pixel_x <= '0;
      end
    end
  end

  // Fetch the next word of both lines above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= FETCH_IDLE;
    end else begin
      case (fetch)
        FETCH_IDLE: begin
          if (!finishing && (state == READ || state == DECIDE) && !kind_tp && !last_pixel
              && !next_one_ok && !next_two_ok && fetch_word <= last_word) begin
            fetch <= FETCH_ONE;
          end
        end
        FETCH_ONE: begin
          if (finishing) begin
            fetch <= FETCH_IDLE;
          end else if (!above_valid) begin
            fetch <= FETCH_TWO;
          end else if (dec_rd_valid && dec_rd_ready) begin
            fetch <= FETCH_ONE_WAIT;
          end
        end
        FETCH_ONE_WAIT: begin
          if (dec_rd_data_valid) begin
            fetch <= FETCH_TWO;
          end
        end
        FETCH_TWO: begin
          if (finishing || !two_above_valid) begin
            fetch <= FETCH_IDLE;
          end else if (dec_rd_valid && dec_rd_ready) begin
            fetch <= FETCH_TWO_WAIT;
          end
        end
        FETCH_TWO_WAIT: begin
          if (dec_rd_data_valid) begin
            fetch <= FETCH_IDLE;
          end
        end
        default: begin
          fetch <= FETCH_IDLE;
        end
      endcase
    end
  end

  // Note the decided pixel for the cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      commit_pixel <= 1'b0;
      commit_bit <= '0;
      commit_word <= '0;
      commit_end <= 1'b0;
      commit_last <= 1'b0;
      commit_line <= '0;
    end else begin
      commit_q <= pixel_decision;
      if (pixel_decision) begin
        commit_pixel <= pixel;
        commit_bit <= pixel_x[5:0];
        commit_word <= pixel_x[12:6];
        commit_end <= word_end;
        commit_last <= last_pixel;
        commit_line <= write_line;
      end
    end
  end

  // Read requests, fetches first. A fetch waits for an empty write queue,
  // so that it never overtakes a write of the line it reads.
  // A copy read of word w waits until word w of its source line has been
  // written. Writes go straight to the macros, so a source word can still be
  // in the read pipeline of the line before, and an empty queue proves nothing.
  // Lines are written in order, each word by word, so the last write tells
  // how far the source line has come. Once the copied line's own writes have
  // begun, its source is complete.
  assign copy_source = rd_ahead ? write_line : above_line;
  assign source_ok = written_valid
                  && (((written_line == copy_source) && (written_word >= copy_issue))
                      || (!rd_ahead && written_line == write_line));
  assign copy_read = (state == COPY) && !finishing && (above_valid || rd_ahead)
                  && (copy_issue <= last_word) && source_ok
                  && (3'(copy_pending) + queue_count < 3'(QUEUE_DEPTH));
  assign copy_last_read = copy_read && dec_rd_ready && (copy_issue == last_word);
  assign reads_finished = (copy_issue > last_word) && (above_valid || rd_ahead);

  always_comb begin
    dec_rd_valid = 1'b0;
    dec_rd_line = above_line;
    dec_rd_word = copy_issue;
    if (fetch == FETCH_ONE && above_valid && !finishing && queue_idle) begin
      dec_rd_valid = 1'b1;
      dec_rd_word = fetch_word;
    end else if (fetch == FETCH_TWO && two_above_valid && !finishing && queue_idle) begin
      dec_rd_valid = 1'b1;
      dec_rd_line = two_above_line;
      dec_rd_word = fetch_word;
    end else if (copy_read) begin
      dec_rd_valid = 1'b1;
      dec_rd_line = copy_source;
    end
  end

  // Line copy
  assign copy_take = dec_rd_data_valid && fetch != FETCH_ONE_WAIT && fetch != FETCH_TWO_WAIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_issue <= '0;
      copy_done <= '0;
      copy_pending <= '0;
      rd_ahead <= 1'b0;
    end else begin
      if (state != COPY) begin
        copy_issue <= '0;
        copy_done <= '0;
        rd_ahead <= 1'b0;
      end else begin
        if (next_reads) begin
          copy_issue <= '0;
        end else if (copy_read && dec_rd_ready) begin
          copy_issue <= copy_issue + 7'd1;
        end
        if (copy_push) begin
          copy_done <= (copy_done == last_word) ? 7'd0 : copy_done + 7'd1;
        end

        // Reads run one line ahead of the writes until the written line ends
        if (read_done) begin
          rd_ahead <= 1'b0;
        end else if (next_reads) begin
          rd_ahead <= 1'b1;
        end
      end
      copy_pending <= copy_pending + ((copy_read && dec_rd_ready) ? 3'd1 : 3'd0) - (copy_take ? 3'd1 : 3'd0);
    end
  end

  // Note the last word written in this image
  // A header forgets the previous image's last write, which can name the
  // same line of the same half when that image closed no band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_line <= '0;
      written_word <= '0;
    end else if (event_ready && event_kind == EVENT_HEADER) begin
      written_valid <= 1'b0;
    end else if (dec_wr_valid && dec_wr_ready) begin
      written_valid <= 1'b1;
      written_line <= dec_wr_line;
      written_word <= dec_wr_word;
    end
  end

  // Decode the next line's symbol S(y+1) while line y is copied. Its context
  // does not depend on pixels and a typical line codes nothing else, so the
  // coder is free. The decision takes effect when the reads of line y end.
  assign last_read_line = rd_ahead ? over_after_next : (stripe_over || band_over);
  assign ahead_start = (state == COPY) && !finishing && (ahead == AHEAD_IDLE) && tp_enabled && !last_read_line;
  assign ahead_known = (ahead == AHEAD_DONE) || ahead_decide;
  assign next_typical = (ahead == AHEAD_DONE) ? ahead_typical : (typical ^ pixel);
  assign next_reads = (state == COPY) && !finishing && ahead_known && next_typical
                   && (copy_last_read || reads_finished || (read_done && !above_valid && !rd_ahead));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= AHEAD_IDLE;
      ahead_typical <= 1'b0;
    end else begin
      if (state != COPY || finishing || next_reads || (read_done && !rd_ahead)) begin
        ahead <= AHEAD_IDLE;
      end else begin
        case (ahead)
          AHEAD_IDLE: begin
            if (ahead_start) begin
              ahead <= AHEAD_READ;
            end
          end
          AHEAD_READ: begin
            if (coder_ready_next) begin
              ahead <= AHEAD_DECIDE;
            end
          end
          AHEAD_DECIDE: begin
            ahead <= AHEAD_DONE;
          end
          default: begin
          end
        endcase
      end
      if (ahead_decide) begin
        ahead_typical <= typical ^ pixel;
      end
    end
  end

  // Push decoded and copied words
  always_comb begin
    queue_push = 1'b0;
    push_word = commit_word;
    push_data = completed;
    push_line = commit_line;
    if (commit_q && commit_end) begin
      queue_push = 1'b1;
    end else if (state == COPY && !finishing) begin
      push_word = copy_done;
      push_line = write_line;
      if (!above_valid) begin
        queue_push = (queue_count < 3'(QUEUE_DEPTH));
        push_data = '0;
      end else begin
        queue_push = copy_take;
        push_data = dec_rd_data;
      end
    end
  end

  assign copy_push = queue_push && !(commit_q && commit_end) && (state == COPY) && !finishing;

  // Write a pushed word straight through when the queue is empty. A copy then
  // writes word w-3 while it reads word w, and three words apart never share a
  // macro; through the queue the gap was four, which meets itself on every
  // cycle with four band-buffer macros.
  assign queue_direct = queue_push && (queue_count == 3'd0);
  assign queue_store = queue_push && !(queue_direct && dec_wr_ready);
  assign queue_pop = (queue_count != 3'd0) && dec_wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_store) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + (queue_store ? 3'd1 : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_store) begin
      queue_line[queue_tail] <= push_line;
      queue_word[queue_tail] <= push_word;
      queue_data[queue_tail] <= push_data;
    end
  end

  assign dec_wr_valid = (queue_count != 3'd0) || queue_push;
  assign dec_wr_line = queue_direct ? push_line : queue_line[queue_head];
  assign dec_wr_word = queue_direct ? push_word : queue_word[queue_head];
  assign dec_wr_data = queue_direct ? push_data : queue_data[queue_head];

  // State SRAM read and write-back. Port A reads the next context in the
  // decision cycle, and port B writes the decided state one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_addr <= '0;
      context_byte <= 1'b0;
      state_word_q <= '0;
      state_byte_q <= '0;
      state_fresh <= 1'b0;
      use_bypass <= 1'b0;
      bypass_valid <= 1'b0;
      bypass_addr <= '0;
      bypass_word <= '0;
      write_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
      write_mask_q <= '0;
    end else begin
      state_fresh <= present;
      // Merge the bypass here rather than in the decision cycle
      if (state_fresh) begin
        state_word_q <= use_bypass ? bypass_word : a_dout;
        if (use_bypass) begin
          state_byte_q <= context_byte ? bypass_word[15:8] : bypass_word[7:0];
        end else begin
          state_byte_q <= context_byte ? a_dout[15:8] : a_dout[7:0];
        end
      end
      if (present) begin
        context_addr <= present_addr;
        context_byte <= present_byte;
        use_bypass <= present_match;
      end

      // Keep the whole merged word of the last write. A later read of that
      // word takes it instead of the SRAM output, which is stale or, on a
      // read in the same edge as the write, undefined.
      write_q <= coder_decide && state_write;
      if (coder_decide && state_write) begin
        write_addr_q <= context_addr;
        write_data_q <= merged_word;
        write_mask_q <= context_byte ? 16'hFF00 : 16'h00FF;
        bypass_valid <= 1'b1;
        bypass_addr <= context_addr;
        bypass_word <= merged_word;
      end
      if (state == CLEAR) begin
        bypass_valid <= 1'b0;
      end
    end
  end

  // Clear all 1,024 states two words a cycle, else read on A and write on B
  always_comb begin
    if (state == CLEAR && !finishing) begin
      a_men = 1'b1;
      a_wen = 1'b1;
      a_ren = 1'b0;
      a_addr = {clear_count, 1'b0};
      a_din = '0;
      a_bm = '1;
      b_men = 1'b1;
      b_wen = 1'b1;
      b_ren = 1'b0;
      b_addr = {clear_count, 1'b1};
      b_din = '0;
      b_bm = '1;
    end else begin
      a_men = present;
      a_wen = 1'b0;
      a_ren = present;
      a_addr = present_addr;
      a_din = '0;
      a_bm = '0;
      b_men = write_q;
      b_wen = write_q;
      b_ren = 1'b0;
      b_addr = write_addr_q;
      b_din = write_data_q;
      b_bm = write_mask_q;
    end
  end

  // Catch reads running two lines ahead of the writes
  reads_two_ahead : assert property (@(posedge clk) disable iff (!rst_n) !(next_reads && rd_ahead && !read_done));

endmodule
