// Band buffer

module brc_band_buffer
  import brc_pkg::*;
#(
  parameter int BAND_LINES = 24,
  localparam int BAND_MACROS = band_macros(BAND_LINES),
  localparam int STRIDE = band_stride(BAND_LINES),
  localparam int LW = line_bits(BAND_LINES)
) (
  input  logic clk,
  input  logic rst_n,

  // Decoder writes
  input  logic dec_wr_valid,
  input  logic [LW-1:0] dec_wr_line,
  input  logic [6:0] dec_wr_word,
  input  logic [63:0] dec_wr_data,
  output logic dec_wr_ready,

  // Decoder reads
  input  logic dec_rd_valid,
  input  logic [LW-1:0] dec_rd_line,
  input  logic [6:0] dec_rd_word,
  output logic dec_rd_ready,
  output logic dec_rd_data_valid,
  output logic [63:0] dec_rd_data,

  // Band close from the decoder
  input  logic band_close,
  input  logic band_close_half,
  input  logic [5:0] band_close_lines,
  input  logic [12:0] band_close_width,
  input  logic band_close_first,
  input  logic band_close_number_lsb,
  output logic [1:0] half_free,

  // Transposer reads
  input  logic tr_rd_valid,
  input  logic [LW-1:0] tr_rd_line,
  input  logic [6:0] tr_rd_word,
  output logic tr_rd_ready,
  output logic tr_rd_data_valid,
  output logic [63:0] tr_rd_data,

  // Closed band to the transposer
  output logic band_valid,
  output logic band_half,
  output logic [5:0] band_lines,
  output logic [12:0] band_width,
  output logic band_first,
  output logic band_number_lsb,
  input  logic band_release,

  // Macro ports
  output logic [BAND_MACROS-1:0] sram_men,
  output logic [BAND_MACROS-1:0] sram_wen,
  output logic [BAND_MACROS-1:0] sram_ren,
  output logic [BAND_MACROS-1:0][9:0] sram_addr,
  output logic [BAND_MACROS-1:0][63:0] sram_din,
  output logic [BAND_MACROS-1:0][63:0] sram_bm,
  input  logic [BAND_MACROS-1:0][63:0] sram_dout
);

  typedef logic [BAND_MACROS-1:0] macro_set_t;

  // Word placement in the macros
  function automatic macro_set_t word_macro(input logic [6:0] word);
    macro_set_t hit;
    hit = '0;
    for (int k = 0; k < BAND_MACROS; k++) begin
      if (int'(word) % BAND_MACROS == k) begin
        hit[k] = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [9:0] word_address(input logic [LW-1:0] line, input logic [6:0] word);
    return 10'(int'(line) * STRIDE + int'(word) / BAND_MACROS);
  endfunction

  logic running;
  macro_set_t wr_hit;
  macro_set_t dec_rd_hit;
  macro_set_t tr_rd_hit;
  logic [9:0] wr_address;
  logic [9:0] dec_rd_address;
  logic [9:0] tr_rd_address;
  logic dec_rd_take;
  logic tr_rd_take;

  // Hold every port off during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Decode the three requests
  assign wr_hit = dec_wr_valid && running ? word_macro(dec_wr_word) : '0;
  assign dec_rd_hit = word_macro(dec_rd_word);
  assign tr_rd_hit = word_macro(tr_rd_word);
  assign wr_address = word_address(dec_wr_line, dec_wr_word);
  assign dec_rd_address = word_address(dec_rd_line, dec_rd_word);
  assign tr_rd_address = word_address(tr_rd_line, tr_rd_word);

  // Arbitrate per macro
  // A read's ready depends on the other requesters' valid, so no requester may
  // derive its own valid from a ready.
  assign dec_wr_ready = running;
  assign dec_rd_ready = running && (dec_rd_hit & wr_hit) == '0;
  assign tr_rd_ready = running && (tr_rd_hit & wr_hit) == '0 && !(dec_rd_valid && (tr_rd_hit & dec_rd_hit) != '0);
  assign dec_rd_take = dec_rd_valid && dec_rd_ready;
  assign tr_rd_take = tr_rd_valid && tr_rd_ready;

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
    end else begin
      sram_wen <= wr_hit;
      sram_ren <= (dec_rd_take ? dec_rd_hit : '0) | (tr_rd_take ? tr_rd_hit : '0);
      sram_men <= wr_hit | (dec_rd_take ? dec_rd_hit : '0) | (tr_rd_take ? tr_rd_hit : '0);
    end
  end

  // Register address and write data
  // Each macro keeps its own data register, loaded only on its writes, so that
  // synthesis cannot merge them into one register driving the whole column.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BAND_MACROS; k++) begin
      if (wr_hit[k]) begin
        sram_addr[k] <= wr_address;
      end else if (dec_rd_take && dec_rd_hit[k]) begin
        sram_addr[k] <= dec_rd_address;
      end else begin
        sram_addr[k] <= tr_rd_address;
      end
      if (wr_hit[k]) begin
        sram_din[k] <= dec_wr_data;
      end
    end
  end

  assign sram_bm = '1;

  // Track reads through the macros
  logic [2:0] dec_pending;
  logic [2:0] tr_pending;
  macro_set_t dec_source [3];
  macro_set_t tr_source [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_pending <= '0;
      tr_pending <= '0;
    end else begin
      dec_pending <= {dec_pending[1:0], dec_rd_take};
      tr_pending <= {tr_pending[1:0], tr_rd_take};
    end
  end

  always_ff @(posedge clk) begin
    dec_source[0] <= dec_rd_hit;
    dec_source[1] <= dec_source[0];
    dec_source[2] <= dec_source[1];
    tr_source[0] <= tr_rd_hit;
    tr_source[1] <= tr_source[0];
    tr_source[2] <= tr_source[1];
  end

  // Capture every macro output on the next edge
  logic [BAND_MACROS-1:0][63:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= sram_dout;
  end

  // Return the data in request order
  always_comb begin
    dec_rd_data = '0;
    tr_rd_data = '0;
    for (int k = 0; k < BAND_MACROS; k++) begin
      dec_rd_data = dec_rd_data | (read_data[k] & {64{dec_source[2][k]}});
      tr_rd_data = tr_rd_data | (read_data[k] & {64{tr_source[2][k]}});
    end
  end

  assign dec_rd_data_valid = dec_pending[2];
  assign tr_rd_data_valid = tr_pending[2];

  // Closed bands, oldest first
  logic [1:0] closed;
  logic head;
  logic [5:0] desc_lines [2];
  logic [12:0] desc_width [2];
  logic [1:0] desc_first;
  logic [1:0] desc_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
      head <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (band_close && band_close_half == h[0]) begin
          closed[h] <= 1'b1;
        end else if (band_release && head == h[0]) begin
          closed[h] <= 1'b0;
        end
      end
      if (closed == '0) begin
        if (band_close) begin
          head <= band_close_half;
        end
      end else if (band_release) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_close) begin
      desc_lines[band_close_half] <= band_close_lines;
      desc_width[band_close_half] <= band_close_width;
      desc_first[band_close_half] <= band_close_first;
      desc_number[band_close_half] <= band_close_number_lsb;
    end
  end

  assign half_free = ~closed;
  assign band_valid = closed[head];
  assign band_half = head;
  assign band_lines = desc_lines[head];
  assign band_width = desc_width[head];
  assign band_first = desc_first[head];
  assign band_number_lsb = desc_number[head];

  // Catch a close of a full half and a stray release
  close_free : assert property (@(posedge clk) disable iff (!rst_n) !(band_close && closed[band_close_half]));
  release_held : assert property (@(posedge clk) disable iff (!rst_n) !(band_release && !band_valid));

endmodule
