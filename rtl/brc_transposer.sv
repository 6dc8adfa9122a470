// Band transposer

module brc_transposer
  import brc_pkg::*;
#(
  parameter int BAND_LINES = 24,
  localparam int LW = line_bits(BAND_LINES)
) (
  input  logic clk,
  input  logic rst_n,

  // Closed band
  input  logic band_valid,
  input  logic band_half,
  input  logic [5:0] band_lines,
  input  logic [12:0] band_width,
  input  logic band_first,
  input  logic band_number_lsb,
  output logic band_release,

  // Column reads
  output logic tr_rd_valid,
  output logic [LW-1:0] tr_rd_line,
  output logic [6:0] tr_rd_word,
  input  logic tr_rd_ready,
  input  logic tr_rd_data_valid,
  input  logic [63:0] tr_rd_data,

  // Rotated lines
  output logic rot_valid,
  output logic [BAND_LINES-1:0] rot_data,
  input  logic rot_ready,
  output logic rot_first,
  output logic rot_last,
  output logic [5:0] rot_lines,
  output logic rot_image_first,
  output logic rot_number_lsb
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    EMIT
  } state_t;

  state_t state;
  logic [5:0] lines;
  logic image_first;
  logic number_lsb;
  logic [6:0] column;
  logic [5:0] bit_index;
  logic [5:0] issued;
  logic [5:0] received;
  logic opening;
  logic [BAND_LINES-1:0] line_mask;
  logic [63:0] rows [BAND_LINES];
  logic [BAND_LINES-1:0] next_line;
  logic [12:0] last_pixel;
  logic advance;

  assign last_pixel = band_width - 13'd1;

  // Read one word column, a line per request
  assign tr_rd_valid = state == READ && issued != lines;
  assign tr_rd_word = column;

  // Fill a row per response
  always_ff @(posedge clk) begin
    for (int i = 0; i < BAND_LINES; i++) begin
      if (tr_rd_data_valid && received == 6'(i)) begin
        rows[i] <= tr_rd_data;
      end
    end
  end

  // Pick one pixel of every row
  always_comb begin
    for (int i = 0; i < BAND_LINES; i++) begin
      next_line[i] = rows[i][bit_index] & line_mask[i];
    end
  end

  assign advance = state == EMIT && (!rot_valid || rot_ready);

  // Step through columns and pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lines <= '0;
      image_first <= 1'b0;
      number_lsb <= 1'b0;
      column <= '0;
      bit_index <= '0;
      issued <= '0;
      received <= '0;
      opening <= 1'b0;
      line_mask <= '0;
      tr_rd_line <= '0;
      band_release <= 1'b0;
    end else begin
      band_release <= 1'b0;
      case (state)
        IDLE: begin
          if (band_valid) begin
            lines <= band_lines;
            image_first <= band_first;
            number_lsb <= band_number_lsb;
            column <= last_pixel[12:6];
            bit_index <= ~last_pixel[5:0];
            issued <= '0;
            received <= '0;
            opening <= 1'b1;
            tr_rd_line <= band_half ? LW'(BAND_LINES) : '0;
            for (int i = 0; i < BAND_LINES; i++) begin
              line_mask[i] <= 6'(i) < band_lines;
            end
            state <= READ;
          end
        end

        READ: begin
          if (tr_rd_valid && tr_rd_ready) begin
            issued <= issued + 6'd1;
            tr_rd_line <= tr_rd_line + LW'(1);
          end
          if (tr_rd_data_valid) begin
            received <= received + 6'd1;
            // Free the half as soon as its last column is in the rows, so that the
            // decoder can refill it while that column is still being emitted.
            if (received == lines - 6'd1) begin
              state <= EMIT;
              band_release <= column == '0;
            end
          end
        end

        EMIT: begin
          if (advance) begin
            opening <= 1'b0;
            bit_index <= bit_index + 6'd1;
            if (bit_index == 6'd63) begin
              issued <= '0;
              received <= '0;
              tr_rd_line <= tr_rd_line - LW'(lines);
              column <= column - 7'd1;
              state <= state_t'(column == '0 ? IDLE : READ);
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the rotated line until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_first <= 1'b0;
      rot_last <= 1'b0;
      rot_lines <= '0;
      rot_image_first <= 1'b0;
      rot_number_lsb <= 1'b0;
    end else if (advance) begin
      rot_valid <= 1'b1;
      rot_first <= opening;
      rot_last <= column == '0 && bit_index == 6'd63;
      if (opening) begin
        rot_lines <= lines;
        rot_image_first <= image_first;
        rot_number_lsb <= number_lsb;
      end
    end else if (rot_ready) begin
      rot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rot_data <= next_line;
    end
  end

endmodule
