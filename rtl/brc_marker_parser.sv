// Input stream parser

module brc_marker_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        src_block,

  // Words from the input port
  input  logic        word_valid,
  input  logic [15:0] word_data,
  output logic        word_ready,

  // Stripe bytes to the arithmetic decoder
  output logic [1:0]  byte_count,
  output logic [7:0]  byte_first,
  output logic [7:0]  byte_second,
  input  logic [1:0]  byte_take,
  input  logic        stripe_done,

  // Stream events to the decoder
  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic        event_reset,
  output logic [15:0] event_height,
  input  logic        event_ready,

  // Image header
  output logic [12:0] header_width,
  output logic [15:0] header_height,
  output logic [7:0]  header_stripe,
  output logic [3:0]  header_tx,
  output logic        header_tp,

  output logic        stream_error
);

  localparam logic [1:0] EVENT_HEADER = 2'd0;
  localparam logic [1:0] EVENT_STRIPE = 2'd1;
  localparam logic [1:0] EVENT_END = 2'd2;

  localparam logic [7:0] ESC = 8'hFF;
  localparam logic [7:0] STUFF = 8'h00;
  localparam logic [7:0] SDNORM = 8'h02;
  localparam logic [7:0] SDRST = 8'h03;
  localparam logic [7:0] ABORT = 8'h04;
  localparam logic [7:0] NEWLEN = 8'h05;

  typedef enum logic [3:0] {
    HEAD,
    CHECK,
    DATA,
    FILL,
    DROP,
    MARK,
    START,
    LENGTH,
    DROP_WORD,
    ERROR
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;

  // Byte queue, entry 0 is the oldest
  logic [7:0]  queue [4];
  logic [3:0]  queue_high;
  logic [2:0]  queue_count;
  logic [2:0]  consume;
  logic        push;
  logic [7:0]  fresh [2];

  // Header and stripe bookkeeping
  logic [63:0] header;
  logic [3:0]  header_bytes;
  logic [16:0] lines_done;
  logic [16:0] lines_after_stripe;
  logic        marker_reset;
  logic        first_stripe;
  logic        length_allowed;
  logic [7:0]  length_high;
  logic        length_byte;
  logic        header_legal;
  logic [1:0]  header_take;

  // Data byte decode of the queue head
  logic        first_ok;
  logic [1:0]  first_len;
  logic [7:0]  first_data;
  logic        second_ok;
  logic [1:0]  second_len;
  logic [7:0]  second_data;
  logic        head_marker;
  logic [7:0]  head_code;

  // Pending event
  logic        event_pending;
  logic        raise_error;
  logic        raise_end;
  logic        raise_stripe;
  logic        raise_header;
  logic        stripe_over;

  assign push = word_valid && word_ready;

  // Ignore the decoder's stripe end while a stripe event still waits, since
  // the decoder only leaves its stripe end once it takes that event
  assign stripe_over = stripe_done && !event_pending;
  assign word_ready = !src_block && (queue_count <= 3'd2);
  assign fresh[0] = word_data[15:8];
  assign fresh[1] = word_data[7:0];

  // Decode the first data byte
  always_comb begin
    first_ok = 1'b0;
    first_len = 2'd0;
    first_data = queue[0];
    head_marker = 1'b0;
    head_code = queue[1];
    if (queue_count >= 3'd1 && queue[0] != ESC) begin
      first_ok = 1'b1;
      first_len = 2'd1;
    end else if (queue_count >= 3'd2 && queue[1] == STUFF) begin
      first_ok = 1'b1;
      first_len = 2'd2;
    end else if (queue_count >= 3'd2) begin
      head_marker = 1'b1;
    end
  end

  // Decode the second data byte behind the first
  always_comb begin
    second_ok = 1'b0;
    second_len = 2'd0;
    second_data = queue[1];
    if (first_len == 2'd1) begin
      if (queue_count >= 3'd2 && queue[1] != ESC) begin
        second_ok = 1'b1;
        second_len = 2'd1;
      end else if (queue_count >= 3'd3 && queue[2] == STUFF) begin
        second_ok = 1'b1;
        second_len = 2'd2;
      end
    end else if (first_len == 2'd2) begin
      second_data = queue[2];
      if (queue_count >= 3'd3 && queue[2] != ESC) begin
        second_ok = 1'b1;
        second_len = 2'd1;
      end else if (queue_count >= 3'd4 && queue[3] == STUFF) begin
        second_ok = 1'b1;
        second_len = 2'd2;
      end
    end
  end

  // Offer bytes to the decoder
  always_comb begin
    byte_count = 2'd0;
    byte_first = first_data;
    byte_second = second_data;
    if (src_block) begin
      byte_count = 2'd0;
    end else if (state == FILL) begin
      byte_count = 2'd2;
      byte_first = 8'h00;
      byte_second = 8'h00;
    end else if (state == DATA && !stripe_over) begin
      byte_count = {1'b0, first_ok} + {1'b0, first_ok && second_ok};
    end
  end

  // Check the header fields
  assign header_legal = (header[63:48] >= 16'd1) && (header[63:48] <= 16'd5120)
                     && (header[47:32] != 16'd0)
                     && (header[31:24] != 8'd0)
                     && (header[23:16] >= 8'd2) && (header[23:16] <= 8'd15)
                     && (header[15:9] == 7'd0)
                     && (header[7:0] == 8'd0);

  assign lines_after_stripe = lines_done + 17'(header_stripe);

  // Take header bytes in pairs, one when only the last is missing
  always_comb begin
    header_take = 2'd0;
    if (queue_count >= 3'd2 && header_bytes <= 4'd6) begin
      header_take = 2'd2;
    end else if (queue_count >= 3'd1) begin
      header_take = 2'd1;
    end
  end

  // Parse step
  always_comb begin
    state_next = state;
    consume = 3'd0;
    raise_error = 1'b0;
    raise_end = 1'b0;
    raise_stripe = 1'b0;
    raise_header = 1'b0;
    case (state)
      HEAD: begin
        consume = 3'(header_take);
        if (4'(header_take) + header_bytes == 4'd8) begin
          state_next = CHECK;
        end
      end

      CHECK: begin
        if (!header_legal) begin
          raise_error = 1'b1;
          state_next = ERROR;
        end else if (!event_pending) begin
          raise_header = 1'b1;
          state_next = START;
        end
      end

      // Any marker inside the data is acted on once the stripe is decoded
      DATA: begin
        if (stripe_over) begin
          state_next = DROP;
        end else if (head_marker) begin
          state_next = FILL;
        end else begin
          consume = ((byte_take != 2'd0) ? 3'(first_len) : 3'd0)
                  + ((byte_take == 2'd2) ? 3'(second_len) : 3'd0);
        end
      end

      FILL, DROP: begin
        if (state == FILL && !stripe_over) begin
          consume = 3'd0;
        end else if (head_marker) begin
          consume = 3'd2;
          if (head_code == SDNORM || head_code == SDRST) begin
            state_next = MARK;
          end else if (head_code == ABORT) begin
            raise_end = 1'b1;
            state_next = DROP_WORD;
          end else begin
            raise_error = 1'b1;
            state_next = ERROR;
          end
        end else if (first_ok) begin
          consume = 3'(first_len);
        end
      end

      MARK: begin
        if (!event_pending) begin
          if (lines_after_stripe >= {1'b0, header_height}) begin
            raise_end = 1'b1;
            state_next = DROP_WORD;
          end else begin
            state_next = START;
          end
        end
      end

      // Check the first bytes of a stripe. ABORT here ends the image without
      // decoding, and a height change may come first after a stripe marker.
      START: begin
        if (!event_pending && queue_count >= 3'd1 && queue[0] != ESC) begin
          raise_stripe = !first_stripe;
          state_next = DATA;
        end else if (!event_pending && queue_count >= 3'd2) begin
          if (queue[1] == STUFF || queue[1] == SDNORM || queue[1] == SDRST) begin
            raise_stripe = !first_stripe;
            state_next = DATA;
          end else if (queue[1] == ABORT) begin
            consume = 3'd2;
            raise_end = 1'b1;
            state_next = DROP_WORD;
          end else if (queue[1] == NEWLEN && length_allowed) begin
            consume = 3'd2;
            state_next = LENGTH;
          end else begin
            raise_error = 1'b1;
            state_next = ERROR;
          end
        end
      end

      LENGTH: begin
        if (queue_count >= 3'd1) begin
          consume = 3'd1;
          if (length_byte) begin
            if ({length_high, queue[0]} == 16'd0) begin
              raise_error = 1'b1;
              state_next = ERROR;
            end else if ({1'b0, length_high, queue[0]} <= lines_done) begin
              raise_end = 1'b1;
              state_next = DROP_WORD;
            end else begin
              state_next = START;
            end
          end
        end
      end

      DROP_WORD: begin
        if (queue_count >= 3'd1 && !queue_high[0]) begin
          consume = 3'd1;
        end
        state_next = HEAD;
      end

      ERROR: begin
        consume = queue_count;
      end

      default: begin
        state_next = HEAD;
      end
    endcase
  end

  // Queue update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
      queue_high <= '0;
      queue_count <= '0;
    end else if (!src_block) begin
      for (int i = 0; i < 4; i++) begin
        if (i + int'(consume) < int'(queue_count)) begin
          queue[i] <= queue[i + int'(consume)];
          queue_high[i] <= queue_high[i + int'(consume)];
        end else if (i + int'(consume) - int'(queue_count) < 2) begin
          queue[i] <= fresh[i + int'(consume) - int'(queue_count)];
          queue_high[i] <= (i + int'(consume) - int'(queue_count) == 0);
        end
      end
      queue_count <= queue_count - consume + (push ? 3'd2 : 3'd0);
    end
  end

  // Parser state and header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEAD;
      header <= '0;
      header_bytes <= '0;
      lines_done <= '0;
      marker_reset <= 1'b0;
      first_stripe <= 1'b0;
      length_allowed <= 1'b0;
      length_high <= '0;
      length_byte <= 1'b0;
      header_width <= '0;
      header_height <= '0;
      header_stripe <= '0;
      header_tx <= '0;
      header_tp <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      stream_error <= 1'b0;
      if (!src_block) begin
        state <= state_next;
        stream_error <= raise_error;

        // Collect the header bytes
        if (state == HEAD) begin
          if (header_take == 2'd2) begin
            header <= {header[47:0], queue[0], queue[1]};
          end else if (header_take == 2'd1) begin
            header <= {header[55:0], queue[0]};
          end
          header_bytes <= header_bytes + 4'(header_take);
        end else begin
          header_bytes <= '0;
        end

        // Latch the fields of a legal header
        if (raise_header) begin
          header_width <= header[60:48];
          header_height <= header[47:32];
          header_stripe <= header[31:24];
          header_tx <= header[19:16];
          header_tp <= header[8];
          lines_done <= '0;
        end

        // Note the marker type and the lines it ends
        if ((state == FILL || state == DROP) && state_next == MARK) begin
          marker_reset <= (head_code == SDRST);
        end
        if (state == MARK && !event_pending) begin
          lines_done <= lines_after_stripe;
        end

        // Only the first stripe start of an image raises no stripe event, and
        // a height change is allowed once, right after a stripe marker
        if (raise_header) begin
          first_stripe <= 1'b1;
          length_allowed <= 1'b0;
        end else if (state == MARK) begin
          first_stripe <= 1'b0;
          length_allowed <= 1'b1;
        end else if (state == LENGTH) begin
          length_allowed <= 1'b0;
        end

        // Collect a height change
        if (state == LENGTH && consume != 3'd0) begin
          length_high <= queue[0];
          length_byte <= !length_byte;
        end else if (state != LENGTH) begin
          length_byte <= 1'b0;
        end
        if (state == LENGTH && state_next == START) begin
          header_height <= {length_high, queue[0]};
        end
      end
    end
  end

  // Event register. Every state that raises an event waits for the last one
  // to be taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
      event_kind <= EVENT_HEADER;
      event_reset <= 1'b0;
    end else if (!src_block) begin
      if (event_pending && event_ready) begin
        event_pending <= 1'b0;
      end
      if (raise_header) begin
        event_pending <= 1'b1;
        event_kind <= EVENT_HEADER;
      end else if (raise_stripe) begin
        event_pending <= 1'b1;
        event_kind <= EVENT_STRIPE;
        event_reset <= marker_reset;
      end else if (raise_end || (raise_error && state != CHECK)) begin
        event_pending <= 1'b1;
        event_kind <= EVENT_END;
      end
    end
  end

  assign event_valid = event_pending && !src_block;
  assign event_height = header_height;

endmodule
