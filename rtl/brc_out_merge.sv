// Output packet merge

module brc_out_merge #(
  parameter int FIFO_WORDS = 32,
  parameter int PACKET_SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Base layer words
  input  logic        base_valid,
  input  logic [15:0] base_data,
  input  logic        base_last,
  output logic        base_ready,
  input  logic [5:0]  base_width_m1,
  input  logic        base_image_first,
  input  logic        base_number_lsb,

  // Differential layer words
  input  logic        diff_valid,
  input  logic [15:0] diff_data,
  input  logic        diff_last,
  output logic        diff_ready,
  input  logic [5:0]  diff_width_m1,
  input  logic        diff_image_first,
  input  logic        diff_number_lsb,

  // Word stream to the transmit port
  output logic        word_valid,
  output logic [15:0] word_data,
  input  logic        word_ready
);

  localparam int WORD_POINTER_BITS = $clog2(FIFO_WORDS);
  localparam int SLOT_POINTER_BITS = $clog2(PACKET_SLOTS);
  localparam int PACKET_WORDS = 16;

  localparam logic [15:0] RESET_MARK = 16'hFFFF;

  // Packet slot: word count - 1, then width - 1, image first and band parity
  typedef struct packed {
    logic [3:0] count_m1;
    logic [5:0] width_m1;
    logic       image_first;
    logic       number_lsb;
  } packet_t;

  typedef enum logic [1:0] {
    MERGE_MARK,
    MERGE_HEADER,
    MERGE_PAYLOAD
  } merge_state_t;

  // Per-layer input view, layer 0 base and layer 1 differential
  logic [1:0]       enc_valid;
  logic [1:0][15:0] enc_data;
  logic [1:0]       enc_last;
  logic [1:0]       enc_ready;
  logic [1:0][5:0]  enc_width_m1;
  logic [1:0]       enc_image_first;
  logic [1:0]       enc_number_lsb;

  // Word and packet queues
  logic [15:0]                  word_store   [2][FIFO_WORDS];
  logic [WORD_POINTER_BITS:0]   word_head    [2];
  logic [WORD_POINTER_BITS:0]   word_tail    [2];
  packet_t                      packet_store [2][PACKET_SLOTS];
  logic [SLOT_POINTER_BITS:0]   packet_head  [2];
  logic [SLOT_POINTER_BITS:0]   packet_tail  [2];
  logic [3:0]                   fill_count   [2];

  logic [1:0]       word_full;
  logic [1:0]       packet_full;
  logic [1:0]       packet_ready;
  logic [1:0]       push;
  logic [1:0]       close_packet;
  logic [1:0]       pop_word;
  logic [1:0]       pop_packet;

  merge_state_t     state;
  logic             running;
  logic             last_layer;
  logic             next_layer;
  logic [4:0]       words_left;
  logic             load;
  packet_t          packet_next;

  // Gather the layer inputs
  assign enc_valid       = {diff_valid, base_valid};
  assign enc_data        = {diff_data, base_data};
  assign enc_last        = {diff_last, base_last};
  assign enc_width_m1    = {diff_width_m1, base_width_m1};
  assign enc_image_first = {diff_image_first, base_image_first};
  assign enc_number_lsb  = {diff_number_lsb, base_number_lsb};
  assign base_ready      = enc_ready[0];
  assign diff_ready      = enc_ready[1];

  // Accept words while both queues of a layer have room
  for (genvar k = 0; k < 2; k++) begin : g_layer_flags
    assign word_full[k]    = (word_head[k][WORD_POINTER_BITS] != word_tail[k][WORD_POINTER_BITS])
                          && (word_head[k][WORD_POINTER_BITS-1:0] == word_tail[k][WORD_POINTER_BITS-1:0]);
    assign packet_full[k]  = (packet_head[k][SLOT_POINTER_BITS] != packet_tail[k][SLOT_POINTER_BITS])
                          && (packet_head[k][SLOT_POINTER_BITS-1:0] == packet_tail[k][SLOT_POINTER_BITS-1:0]);
    assign packet_ready[k] = (packet_head[k] != packet_tail[k]);
    assign enc_ready[k]    = running && !word_full[k] && !packet_full[k];
    assign push[k]         = enc_valid[k] && enc_ready[k];
    assign close_packet[k] = push[k] && (enc_last[k] || fill_count[k] == 4'(PACKET_WORDS - 1));
  end

  // Fill the layer queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        word_tail[k]   <= '0;
        packet_tail[k] <= '0;
        fill_count[k]  <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (push[k]) begin
          word_tail[k]  <= word_tail[k] + 1'b1;
          fill_count[k] <= close_packet[k] ? 4'd0 : fill_count[k] + 4'd1;
        end
        if (close_packet[k]) begin
          packet_tail[k] <= packet_tail[k] + 1'b1;
        end
      end
    end
  end

  // Store words and packet descriptions without reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (push[k]) begin
        word_store[k][word_tail[k][WORD_POINTER_BITS-1:0]] <= enc_data[k];
      end
      if (close_packet[k]) begin
        packet_store[k][packet_tail[k][SLOT_POINTER_BITS-1:0]] <= {fill_count[k], enc_width_m1[k],
                                                                   enc_image_first[k], enc_number_lsb[k]};
      end
    end
  end

  // Choose the next layer, the other one first
  always_comb begin
    if (packet_ready[!last_layer]) begin
      next_layer = !last_layer;
    end else begin
      next_layer = last_layer;
    end
  end

  assign packet_next = packet_store[next_layer][packet_head[next_layer][SLOT_POINTER_BITS-1:0]];

  // Send the mark, then headers and payload
  assign load = !word_valid || word_ready;

  always_comb begin
    pop_word   = '0;
    pop_packet = '0;
    if (load && state == MERGE_PAYLOAD) begin
      pop_word[last_layer] = 1'b1;
    end
    if (load && state == MERGE_HEADER && packet_ready[next_layer]) begin
      pop_packet[next_layer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= MERGE_MARK;
      running    <= 1'b0;
      last_layer <= 1'b1;
      words_left <= '0;
      word_valid <= 1'b0;
      word_data  <= '0;
      for (int k = 0; k < 2; k++) begin
        word_head[k]   <= '0;
        packet_head[k] <= '0;
      end
    end else begin
      running <= 1'b1;
      if (word_ready) begin
        word_valid <= 1'b0;
      end

      for (int k = 0; k < 2; k++) begin
        if (pop_word[k]) begin
          word_head[k] <= word_head[k] + 1'b1;
        end
        if (pop_packet[k]) begin
          packet_head[k] <= packet_head[k] + 1'b1;
        end
      end

      if (load) begin
        case (state)
          MERGE_MARK: begin
            word_valid <= 1'b1;
            word_data  <= RESET_MARK;
            state      <= MERGE_HEADER;
          end

          MERGE_HEADER: begin
            if (packet_ready[next_layer]) begin
              word_valid <= 1'b1;
              word_data  <= {next_layer, packet_next.image_first, packet_next.number_lsb,
                             packet_next.width_m1, 2'b00, {1'b0, packet_next.count_m1} + 5'd1};
              last_layer <= next_layer;
              words_left <= {1'b0, packet_next.count_m1} + 5'd1;
              state      <= MERGE_PAYLOAD;
            end
          end

          MERGE_PAYLOAD: begin
            word_valid <= 1'b1;
            word_data  <= word_store[last_layer][word_head[last_layer][WORD_POINTER_BITS-1:0]];
            words_left <= words_left - 5'd1;
            if (words_left == 5'd1) begin
              state <= MERGE_HEADER;
            end
          end

          default: begin
            state <= MERGE_HEADER;
          end
        endcase
      end
    end
  end

endmodule
